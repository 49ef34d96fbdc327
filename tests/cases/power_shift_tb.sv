// ============================================================================
// power_shift_tb.sv
// Engine scan shift with random chain data
// ============================================================================

`timescale 1ns/1ps

module power_shift_tb;

  localparam real PERIOD_NS = 10.0;

  logic         scan_clk_top = 1'b0;
  logic [3:0]   scan_clk_head = '0;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  logic [511:0] s_load_tdata;
  logic [3:0]   s_load_tuser;
  logic         s_load_tlast;
  logic         s_load_tvalid;
  logic         s_load_tready;
  logic [127:0] s_bias_tdata;
  logic         s_bias_tuser;
  logic         s_bias_tlast;
  logic         s_bias_tvalid;
  logic         s_bias_tready;
  logic [127:0] m_res_tdata;
  logic [2:0]   m_res_tuser;
  logic         m_res_tlast;
  logic         m_res_tvalid;
  logic         m_res_tready;
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;

  tae_top dut (
    .clk           (1'b0),
    .rst_n         (1'b1),
    .s_load_tdata  (s_load_tdata),
    .s_load_tuser  (s_load_tuser),
    .s_load_tlast  (s_load_tlast),
    .s_load_tvalid (s_load_tvalid),
    .s_load_tready (s_load_tready),
    .s_bias_tdata  (s_bias_tdata),
    .s_bias_tuser  (s_bias_tuser),
    .s_bias_tlast  (s_bias_tlast),
    .s_bias_tvalid (s_bias_tvalid),
    .s_bias_tready (s_bias_tready),
    .m_res_tdata   (m_res_tdata),
    .m_res_tuser   (m_res_tuser),
    .m_res_tlast   (m_res_tlast),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (m_res_tready),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_clk_top  (scan_clk_top),
    .scan_clk_h0   (scan_clk_head[0]),
    .scan_clk_h1   (scan_clk_head[1]),
    .scan_clk_h2   (scan_clk_head[2]),
    .scan_clk_h3   (scan_clk_head[3]),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Staggered scan clocks
  // The top rises at 0 and partition n at 2 * (n + 1) ns in each period.
  always #(PERIOD_NS / 2.0) scan_clk_top = ~scan_clk_top;

  for (genvar head = 0; head < 4; head++) begin : g_head_clock
    initial begin
      #(2.0 * (head + 1));
      forever #(PERIOD_NS / 2.0) scan_clk_head[head] = ~scan_clk_head[head];
    end
  end

  // Random chain data
  // Inputs change 1 ns before the top's rising edge, clear of every group's
  // edge. The stream inputs toggle too, as they would from the neighbours.
  int unsigned seed = 1;
  int          cycles = 4000;

  task automatic drive_random();
    scan_in       = $urandom();
    s_load_tuser  = $urandom();
    s_load_tlast  = $urandom();
    s_load_tvalid = $urandom();
    s_bias_tdata  = {$urandom(), $urandom(), $urandom(), $urandom()};
    s_bias_tuser  = $urandom();
    s_bias_tlast  = $urandom();
    s_bias_tvalid = $urandom();
    m_res_tready  = $urandom();
    ring_in       = $urandom();
    for (int word = 0; word < 16; word++)
      s_load_tdata[word * 32 +: 32] = $urandom();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    drive_random();
    #(PERIOD_NS - 1.0);
    repeat (cycles) begin
      drive_random();
      #(PERIOD_NS);
    end
    $display("shift: %0d cycles of %0.1f ns, seed %0d", cycles, PERIOD_NS, seed);
    $finish;
  end

endmodule
