// ============================================================================
// reset_xcheck_tb.sv
// Known control outputs after both resets
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  localparam real CLK_PERIOD  = 0.9375;
  localparam real RING_PERIOD = 10.0;
  localparam int  CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The ring clock starts off the core clock's grid, as the two are
  // asynchronous.
  initial begin
    #0.37;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Engine, idle inputs
  // --------------------------------------------------------------------------

  // Stream valids are 0 and their data unknown. The ring carries idle words,
  // and scan_in is ignored in function.
  logic         s_load_tready;
  logic         s_bias_tready;
  logic [127:0] m_res_tdata;
  logic [2:0]   m_res_tuser;
  logic         m_res_tlast;
  logic         m_res_tvalid;
  logic [15:0]  ring_out;
  logic [19:0]  scan_out;

  tae_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_load_tdata  ('x),
    .s_load_tuser  ('x),
    .s_load_tlast  (1'bx),
    .s_load_tvalid (1'b0),
    .s_load_tready (s_load_tready),
    .s_bias_tdata  ('x),
    .s_bias_tuser  (1'bx),
    .s_bias_tlast  (1'bx),
    .s_bias_tvalid (1'b0),
    .s_bias_tready (s_bias_tready),
    .m_res_tdata   (m_res_tdata),
    .m_res_tuser   (m_res_tuser),
    .m_res_tlast   (m_res_tlast),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (16'h0000),
    .ring_out      (ring_out),
    .scan_clk_top  (1'b0),
    .scan_clk_h0   (1'b0),
    .scan_clk_h1   (1'b0),
    .scan_clk_h2   (1'b0),
    .scan_clk_h3   (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 8;

  // The core outputs and the partitions' control ports are sampled on the
  // falling edge of clk, ring_out on that of ring_clk.
  function automatic logic [OUTPUTS-1:0] core_unknown();
    logic [OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(s_load_tready);
    unknown[1] = $isunknown(s_bias_tready);
    unknown[2] = $isunknown(m_res_tvalid);
    unknown[3] = $isunknown(m_res_tlast);
    unknown[4] = $isunknown(m_res_tuser);
    unknown[5] = 1'b0;
    unknown[6] = $isunknown({dut.u_head0.load_ready, dut.u_head0.bias_rd_en, dut.u_head0.bias_tile_done,
                             dut.u_head0.res_valid, dut.u_head0.res_last, dut.u_head0.head_busy,
                             dut.u_head1.load_ready, dut.u_head1.bias_rd_en, dut.u_head1.bias_tile_done,
                             dut.u_head1.res_valid, dut.u_head1.res_last, dut.u_head1.head_busy});
    unknown[7] = $isunknown({dut.u_head2.load_ready, dut.u_head2.bias_rd_en, dut.u_head2.bias_tile_done,
                             dut.u_head2.res_valid, dut.u_head2.res_last, dut.u_head2.head_busy,
                             dut.u_head3.load_ready, dut.u_head3.bias_rd_en, dut.u_head3.bias_tile_done,
                             dut.u_head3.res_valid, dut.u_head3.res_last, dut.u_head3.head_busy});
    return unknown;
  endfunction

  localparam string NAME [OUTPUTS] = '{"s_load_tready     ", "s_bias_tready     ", "m_res_tvalid      ",
                                       "m_res_tlast       ", "m_res_tuser       ", "ring_out          ",
                                       "partitions 0 and 1", "partitions 2 and 3"};

  int   unknown_count [OUTPUTS];
  real  first_unknown [OUTPUTS];
  int   idle_valid_count = 0;
  bit   checking = 1'b0;
  real  load_ready_at = -1.0;
  real  bias_ready_at = -1.0;

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = core_unknown();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = $realtime;
          unknown_count[index]++;
        end
      end
      if (m_res_tvalid === 1'b1 || {dut.u_head0.res_valid, dut.u_head1.res_valid,
                                    dut.u_head2.res_valid, dut.u_head3.res_valid} !== 4'b0000)
        idle_valid_count++;
      if (s_load_tready === 1'b1 && load_ready_at < 0)
        load_ready_at = $realtime;
      if (s_bias_tready === 1'b1 && bias_ready_at < 0)
        bias_ready_at = $realtime;
    end
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_out)) begin
      if (unknown_count[5] == 0)
        first_unknown[5] = $realtime;
      unknown_count[5]++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  real released;

  initial begin
    int failed;

    // Both resets for four ring cycles, so that every synchronous reset in
    // both domains sees its synchronizer low
    #(4 * RING_PERIOD);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    released = $realtime;
    checking = 1'b1;

    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("output %s  known", NAME[index]);
      end else begin
        failed++;
        $display("output %s  FAIL, unknown at %0d samples from %.3f ns", NAME[index],
                 unknown_count[index], first_unknown[index] - released);
      end
    end
    // With no query sent, no result may be valid. This also catches a
    // register that an if statement turns from unknown to 1.
    if (idle_valid_count != 0) begin
      failed++;
      $display("output m_res_tvalid or res_valid FAIL, 1 in %0d cycles with no query sent", idle_valid_count);
    end
    if (load_ready_at >= 0 && bias_ready_at >= 0)
      $display("output s_load_tready rose %.1f ns after rst_n, s_bias_tready %.1f ns after",
               load_ready_at - released, bias_ready_at - released);

    if (failed == 0) begin
      $display("PASS: no control output unknown in %0d cycles after both resets", CHECK_CYCLES);
      $finish;
    end else begin
      $display("FAIL: %0d of the checks above", failed);
      $fatal(1, "reset check failed");
    end
  end

endmodule
