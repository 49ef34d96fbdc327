// ============================================================================
// fakeram_256x128.v
// Simulation model of the 256x128 SRAM macro
// ============================================================================

// Writes replace the word (the kit's model ORs them in). Read data is the
// old word on a write, and unknown on the cycle after a cycle without
// chip enable, as on the macro.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
