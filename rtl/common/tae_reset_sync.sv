// ============================================================================
// tae_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ============================================================================

module tae_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // The only asynchronous clear in the design
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_out_n = stage2;

  // --------------------------------------------------------------------------
  // Release depth: the output rises on the second clk edge after the input
  // rises. The edge count feeds only the assertion and is removed by
  // synthesis.
  // --------------------------------------------------------------------------
  logic [1:0] release_edges;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_edges <= 2'd0;
    end else if (release_edges != 2'd2) begin
      release_edges <= release_edges + 2'd1;
    end
  end

  release_on_second_edge: assert property (@(posedge clk) disable iff (!reset_in_n)
    reset_out_n == (release_edges == 2'd2));

endmodule
