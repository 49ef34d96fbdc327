// ============================================================================
// clock_reset.sv
// Clock multiplexers, reset synchronizers, scan enable retiming
// ============================================================================

module clock_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       scan_clk_top,
  input  logic [3:0] scan_clk_head,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       core_clk,
  output logic       ring_node_clk,
  output logic [3:0] head_clk,
  output logic       core_reset_n,
  output logic       core_rst_n,
  output logic [3:0] head_rst_n,
  output logic       ring_reset_n,
  output logic       scan_en_retimed
);

  // --------------------------------------------------------------------------
  // Clock multiplexers
  // --------------------------------------------------------------------------

  tae_clock_mux u_core_clock_mux (
    .clk_function (clk),
    .clk_scan     (scan_clk_top),
    .scan_mode    (scan_mode),
    .clk_out      (core_clk)
  );

  tae_clock_mux u_ring_clock_mux (
    .clk_function (ring_clk),
    .clk_scan     (scan_clk_top),
    .scan_mode    (scan_mode),
    .clk_out      (ring_node_clk)
  );

  for (genvar head = 0; head < 4; head++) begin : g_head_clock
    tae_clock_mux u_head_clock_mux (
      .clk_function (clk),
      .clk_scan     (scan_clk_head[head]),
      .scan_mode    (scan_mode),
      .clk_out      (head_clk[head])
    );
  end

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  tae_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  tae_reset_sync u_ring_reset_sync (
    .clk         (ring_node_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  // --------------------------------------------------------------------------
  // Synchronous reset registers
  // --------------------------------------------------------------------------

  // One register for the top's logic and one per partition
  always_ff @(posedge core_clk) begin
    core_rst_n <= core_reset_n;
    head_rst_n <= {4{core_reset_n}};
  end

  // --------------------------------------------------------------------------
  // Scan enable retiming
  // --------------------------------------------------------------------------

  // scan_mode holds the retimed enable at 0 in function mode, so that no
  // view times a path from it there.
  always_ff @(posedge core_clk) begin
    scan_en_retimed <= scan_en & scan_mode;
  end

  // The function mode's constraints take the scan inputs as static, because
  // no scan flop selects its scan input while scan_mode is 0.
  function_mode_no_shift: assert property (@(posedge core_clk)
    (scan_mode === 1'b0) |=> (scan_en_retimed === 1'b0));

endmodule
