// ============================================================================
// tae_top.sv
// Triangle attention engine top
// ============================================================================

module tae_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] s_load_tdata,
  input  logic [3:0]   s_load_tuser,
  input  logic         s_load_tlast,
  input  logic         s_load_tvalid,
  output logic         s_load_tready,

  input  logic [127:0] s_bias_tdata,
  input  logic         s_bias_tuser,
  input  logic         s_bias_tlast,
  input  logic         s_bias_tvalid,
  output logic         s_bias_tready,

  output logic [127:0] m_res_tdata,
  output logic [2:0]   m_res_tuser,
  output logic         m_res_tlast,
  output logic         m_res_tvalid,
  input  logic         m_res_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,

  input  logic         scan_clk_top,
  input  logic         scan_clk_h0,
  input  logic         scan_clk_h1,
  input  logic         scan_clk_h2,
  input  logic         scan_clk_h3,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       core_clk;
  logic       ring_node_clk;
  logic [3:0] head_clk;
  logic       core_reset_n;
  logic       core_rst_n;
  logic [3:0] head_rst_n;
  logic       ring_reset_n;
  logic       scan_en_retimed;

  clock_reset u_clock_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .scan_clk_top    (scan_clk_top),
    .scan_clk_head   ({scan_clk_h3, scan_clk_h2, scan_clk_h1, scan_clk_h0}),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .ring_node_clk   (ring_node_clk),
    .head_clk        (head_clk),
    .core_reset_n    (core_reset_n),
    .core_rst_n      (core_rst_n),
    .head_rst_n      (head_rst_n),
    .ring_reset_n    (ring_reset_n),
    .scan_en_retimed (scan_en_retimed)
  );

  // Scan chains: 0 to 3 in the top group, stitched in the layout flow,
  // 4 to 19 through the partitions, four each
  logic [3:0][3:0] head_scan_out;

  assign scan_out = {head_scan_out[3], head_scan_out[2], head_scan_out[1], head_scan_out[0], 4'd0};

  // --------------------------------------------------------------------------
  // Register node
  // --------------------------------------------------------------------------

  logic        settings_valid;
  logic        gate_enable;
  logic [15:0] score_scale;
  logic [7:0]  bias_scale;
  logic        load_framing_error;
  logic        bias_framing_error;
  logic        load_error_clear;
  logic        bias_error_clear;
  logic [15:0] rows_completed;
  logic        merge_busy;
  logic [3:0]  head_busy;

  reg_node u_reg_node (
    .ring_clk           (ring_node_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en_retimed),
    .settings_valid     (settings_valid),
    .gate_enable        (gate_enable),
    .score_scale        (score_scale),
    .bias_scale         (bias_scale),
    .busy               ((|head_busy) | merge_busy),
    .load_framing_error (load_framing_error),
    .bias_framing_error (bias_framing_error),
    .rows_completed     (rows_completed),
    .load_error_clear   (load_error_clear),
    .bias_error_clear   (bias_error_clear)
  );

  // --------------------------------------------------------------------------
  // Load stream
  // --------------------------------------------------------------------------

  logic [3:0]        load_valid;
  logic [3:0][2:0]   load_kind;
  logic [3:0][255:0] load_data;
  logic [3:0]        load_ready;
  logic              row_push;
  logic [15:0]       row_query_count_m1;
  logic              row_room;

  load_ingress u_load_ingress (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en_retimed),
    .s_load_tdata       (s_load_tdata),
    .s_load_tuser       (s_load_tuser),
    .s_load_tlast       (s_load_tlast),
    .s_load_tvalid      (s_load_tvalid),
    .s_load_tready      (s_load_tready),
    .settings_valid     (settings_valid),
    .gate_enable        (gate_enable),
    .score_scale        (score_scale),
    .bias_scale         (bias_scale),
    .load_valid         (load_valid),
    .load_kind          (load_kind),
    .load_data          (load_data),
    .load_ready         (load_ready),
    .row_push           (row_push),
    .row_query_count_m1 (row_query_count_m1),
    .row_room           (row_room),
    .framing_error      (load_framing_error),
    .error_clear        (load_error_clear)
  );

  // --------------------------------------------------------------------------
  // Bias stream and tile buffers
  // --------------------------------------------------------------------------

  logic              bias_write_enable;
  logic [1:0]        bias_write_head;
  logic [7:0]        bias_write_address;
  logic [127:0]      bias_write_data;
  logic              bias_read_select;
  logic [3:0]        bias_tile_valid;
  logic [3:0]        bias_tile_done;
  logic [3:0]        bias_rd_en;
  logic [3:0][7:0]   bias_rd_addr;
  logic [3:0][127:0] bias_rd_data;

  bias_ingress u_bias_ingress (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en_retimed),
    .s_bias_tdata    (s_bias_tdata),
    .s_bias_tuser    (s_bias_tuser),
    .s_bias_tlast    (s_bias_tlast),
    .s_bias_tvalid   (s_bias_tvalid),
    .s_bias_tready   (s_bias_tready),
    .settings_valid  (settings_valid),
    .write_enable    (bias_write_enable),
    .write_head      (bias_write_head),
    .write_address   (bias_write_address),
    .write_data      (bias_write_data),
    .read_select     (bias_read_select),
    .bias_tile_valid (bias_tile_valid),
    .bias_tile_done  (bias_tile_done),
    .framing_error   (bias_framing_error),
    .error_clear     (bias_error_clear)
  );

  bias_store u_bias_store (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en_retimed),
    .read_select   (bias_read_select),
    .write_enable  (bias_write_enable),
    .write_head    (bias_write_head),
    .write_address (bias_write_address),
    .write_data    (bias_write_data),
    .bias_rd_en    (bias_rd_en),
    .bias_rd_addr  (bias_rd_addr),
    .bias_rd_data  (bias_rd_data)
  );

  // --------------------------------------------------------------------------
  // Result stream
  // --------------------------------------------------------------------------

  logic [3:0]        res_valid;
  logic [3:0][127:0] res_data;
  logic [3:0]        res_last;
  logic [3:0]        res_ready;

  result_merge u_result_merge (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en_retimed),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .res_last           (res_last),
    .res_ready          (res_ready),
    .m_res_tdata        (m_res_tdata),
    .m_res_tuser        (m_res_tuser),
    .m_res_tlast        (m_res_tlast),
    .m_res_tvalid       (m_res_tvalid),
    .m_res_tready       (m_res_tready),
    .row_push           (row_push),
    .row_query_count_m1 (row_query_count_m1),
    .row_room           (row_room),
    .rows_completed     (rows_completed),
    .merge_busy         (merge_busy)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  tae_head u_head0 (
    .clk             (head_clk[0]),
    .rst_n           (head_rst_n[0]),
    .load_valid      (load_valid[0]),
    .load_kind       (load_kind[0]),
    .load_data       (load_data[0]),
    .load_ready      (load_ready[0]),
    .bias_rd_en      (bias_rd_en[0]),
    .bias_rd_addr    (bias_rd_addr[0]),
    .bias_rd_data    (bias_rd_data[0]),
    .bias_tile_valid (bias_tile_valid[0]),
    .bias_tile_done  (bias_tile_done[0]),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[0]),
    .res_last        (res_last[0]),
    .res_ready       (res_ready[0]),
    .head_busy       (head_busy[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en_retimed),
    .scan_in         (scan_in[7:4]),
    .scan_out        (head_scan_out[0])
  );

  tae_head u_head1 (
    .clk             (head_clk[1]),
    .rst_n           (head_rst_n[1]),
    .load_valid      (load_valid[1]),
    .load_kind       (load_kind[1]),
    .load_data       (load_data[1]),
    .load_ready      (load_ready[1]),
    .bias_rd_en      (bias_rd_en[1]),
    .bias_rd_addr    (bias_rd_addr[1]),
    .bias_rd_data    (bias_rd_data[1]),
    .bias_tile_valid (bias_tile_valid[1]),
    .bias_tile_done  (bias_tile_done[1]),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[1]),
    .res_last        (res_last[1]),
    .res_ready       (res_ready[1]),
    .head_busy       (head_busy[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en_retimed),
    .scan_in         (scan_in[11:8]),
    .scan_out        (head_scan_out[1])
  );

  tae_head u_head2 (
    .clk             (head_clk[2]),
    .rst_n           (head_rst_n[2]),
    .load_valid      (load_valid[2]),
    .load_kind       (load_kind[2]),
    .load_data       (load_data[2]),
    .load_ready      (load_ready[2]),
    .bias_rd_en      (bias_rd_en[2]),
    .bias_rd_addr    (bias_rd_addr[2]),
    .bias_rd_data    (bias_rd_data[2]),
    .bias_tile_valid (bias_tile_valid[2]),
    .bias_tile_done  (bias_tile_done[2]),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[2]),
    .res_last        (res_last[2]),
    .res_ready       (res_ready[2]),
    .head_busy       (head_busy[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en_retimed),
    .scan_in         (scan_in[15:12]),
    .scan_out        (head_scan_out[2])
  );

  tae_head u_head3 (
    .clk             (head_clk[3]),
    .rst_n           (head_rst_n[3]),
    .load_valid      (load_valid[3]),
    .load_kind       (load_kind[3]),
    .load_data       (load_data[3]),
    .load_ready      (load_ready[3]),
    .bias_rd_en      (bias_rd_en[3]),
    .bias_rd_addr    (bias_rd_addr[3]),
    .bias_rd_data    (bias_rd_data[3]),
    .bias_tile_valid (bias_tile_valid[3]),
    .bias_tile_done  (bias_tile_done[3]),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[3]),
    .res_last        (res_last[3]),
    .res_ready       (res_ready[3]),
    .head_busy       (head_busy[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en_retimed),
    .scan_in         (scan_in[19:16]),
    .scan_out        (head_scan_out[3])
  );

endmodule
