// ============================================================================
// clock_gate_cell.sv
// Clock gate cell of the kit, for the proofs
// ============================================================================

// The enable is latched while CLK is low, as in the library cell
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
