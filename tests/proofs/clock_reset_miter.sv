// ============================================================================
// clock_reset_miter.sv
// Clock and reset block against its mutant 17
// ============================================================================

module clock_reset_miter (
  input wire       clk,
  input wire       ring_clk,
  input wire       scan_clk_top,
  input wire [3:0] scan_clk_head,
  input wire       scan_mode,
  input wire       scan_en,
  input wire       rst_n,
  input wire       ring_rst_n
);

  wire [13:0] original;
  wire [13:0] mutant;

  clock_reset u_original (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .scan_clk_top    (scan_clk_top),
    .scan_clk_head   (scan_clk_head),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (original[0]),
    .ring_node_clk   (original[1]),
    .head_clk        (original[5:2]),
    .core_reset_n    (original[6]),
    .core_rst_n      (original[7]),
    .head_rst_n      (original[11:8]),
    .ring_reset_n    (original[12]),
    .scan_en_retimed (original[13])
  );

  clock_reset_mutant u_mutant (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .scan_clk_top    (scan_clk_top),
    .scan_clk_head   (scan_clk_head),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (mutant[0]),
    .ring_node_clk   (mutant[1]),
    .head_clk        (mutant[5:2]),
    .core_reset_n    (mutant[6]),
    .core_rst_n      (mutant[7]),
    .head_rst_n      (mutant[11:8]),
    .ring_reset_n    (mutant[12]),
    .scan_en_retimed (mutant[13])
  );

  // Interface rule: scan_en is 0 whenever scan_mode is 0
`ifndef WITHOUT_SCAN_RULE
  always @* assume (scan_mode || !scan_en);
`endif

  always @* assert (original == mutant);

endmodule
