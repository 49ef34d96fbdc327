// ============================================================================
// clock_steps_94.v
// Proof top of mutant 94 with clk toggling every step
// ============================================================================

// The model checker steps all clocks on one global clock. With clk free,
// an induction trace may hold clk still and show nothing, so clk is made to
// change in every step, one edge a step.
module clock_steps_94 (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         load_valid,
  input  [2:0]  load_kind,
  input  [255:0] load_data,
  input         out_release,
  input         out_active,
  input         bias_tile_valid
);

  reg clk_last = 1'b0;

  always @($global_clock) clk_last <= clk;

  always @* clock_toggles: assume (clk != clk_last);

  head_ctrl_miter_94 u_miter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_kind       (load_kind),
    .load_data       (load_data),
    .out_release     (out_release),
    .out_active      (out_active),
    .bias_tile_valid (bias_tile_valid)
  );

endmodule
