// ============================================================================
// tae_head.sv
// Attention head partition: one head of the engine
// ============================================================================

// Ports as in the interface specification, Section 8. Every port is
// registered on this side: inputs go straight into flops (bias_rd_data into
// the bias word register of score_unit, bias_tile_valid into head_ctrl,
// res_ready into the res_valid flop alone), and outputs come straight from
// flops.
//
// Clocks: head_load, head_ctrl, the sequencing of head_out and the SRAMs run
// on the partition clock. The datapath of score_unit, softmax_unit,
// value_acc and head_out runs behind one clock gate each, enabled from
// flops in head_ctrl while the head has a row in progress or a result to
// send, and for three cycles after. scan_en is retimed once here and drives
// the test enable of every gate; scan_mode holds every SRAM idle.
module tae_head (
  input  logic         clk,
  input  logic         rst_n,
  // Load
  input  logic         load_valid,
  input  logic [2:0]   load_kind,
  input  logic [255:0] load_data,
  output logic         load_ready,
  // Bias
  output logic         bias_rd_en,
  output logic [7:0]   bias_rd_addr,
  input  logic [127:0] bias_rd_data,
  input  logic         bias_tile_valid,
  output logic         bias_tile_done,
  // Result
  output logic         res_valid,
  output logic [127:0] res_data,
  output logic         res_last,
  input  logic         res_ready,
  // Status
  output logic         head_busy,
  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LANES = 16;

  // Scan enable, retimed
  logic              scan_en_q;

  // Gated clocks and their enables
  logic              clk_score;
  logic              clk_softmax;
  logic              clk_value;
  logic              clk_out;
  logic              en_score;
  logic              en_softmax;
  logic              en_value;
  logic              en_out;

  // Load side
  logic              wr_key;
  logic              wr_value;
  logic [7:0]        wr_addr;
  logic [255:0]      wr_data;
  logic [1:0][255:0] slot_q;
  logic [1:0][255:0] slot_g;
  logic [1:0][7:0]   slot_nkm1;
  logic [1:0]        slot_mode;
  logic [1:0][15:0]  slot_s;
  logic [1:0][7:0]   slot_b;
  logic [1:0]        slot_ge;
  logic [1:0][15:0]  slot_qidx;
  logic [1:0]        slot_lastrow;
  logic [1:0]        slot_full;
  logic              slot_free;
  logic              slot_free_idx;
  logic              rd_busy;
  logic              row_busy;

  // SRAM reads
  logic [7:0]        key_addr;
  logic              key_low_read;
  logic              key_high_read;
  logic [7:0]        value_addr;
  logic              value_low_read;
  logic              value_high_read;
  logic [127:0]      key_low_data;
  logic [127:0]      key_high_data;
  logic [127:0]      value_low_data;
  logic [127:0]      value_high_data;

  // Unit controls
  logic              kw_load;
  logic              kw_high;
  logic              qop_load;
  logic              qop_slot;
  logic              qop_high;
  logic              hs_hold;
  logic              s_load;
  logic [15:0]       s_scale;
  logic              b_load;
  logic [7:0]        b_scale;
  logic              bw_load;
  logic [3:0]        bsel_idx;
  logic              mx_load;
  logic              mx_first;
  logic              l_load;
  logic              l_first;
  logic              vw_load;
  logic              vw_high;
  logic              acc_load_a;
  logic              acc_load_b;
  logic              acc_first;
  logic              cp_m;
  logic              cp_l;
  logic              cp_a;
  logic              cp_b;
  logic              cp_slot;
  logic              out_release;
  logic              out_active;

  // Datapath values
  logic [20:0]       x;
  logic [12:0]       m;
  logic [23:0]       l;
  logic [14:0]       p;
  logic [4:0]        rise;
  logic [LANES-1:0][31:0] acc_a;
  logic [LANES-1:0][31:0] acc_b;

  // SRAM pins
  logic              key_low_en;
  logic              key_high_en;
  logic              value_low_en;
  logic              value_high_en;
  logic [7:0]        key_sram_addr;
  logic [7:0]        value_sram_addr;

  // --------------------------------------------------------------------------
  // Scan: enable retimed on the partition clock; chains are stitched in the
  // layout, so the outputs are tied here
  // --------------------------------------------------------------------------
  // scan_mode holds the retimed enable at 0 in function mode, so that the
  // top's retimed enable reaches no register there.
  always_ff @(posedge clk) begin
    scan_en_q <= scan_en & scan_mode;
  end

  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Clock gates of the datapath branches
  // --------------------------------------------------------------------------
  tae_clock_gate u_cg_score (
    .clk         (clk),
    .enable      (en_score),
    .test_enable (scan_en_q),
    .gated_clk   (clk_score)
  );

  tae_clock_gate u_cg_softmax (
    .clk         (clk),
    .enable      (en_softmax),
    .test_enable (scan_en_q),
    .gated_clk   (clk_softmax)
  );

  tae_clock_gate u_cg_value (
    .clk         (clk),
    .enable      (en_value),
    .test_enable (scan_en_q),
    .gated_clk   (clk_value)
  );

  tae_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (en_out),
    .test_enable (scan_en_q),
    .gated_clk   (clk_out)
  );

  // --------------------------------------------------------------------------
  // Load intake and query slots
  // --------------------------------------------------------------------------
  head_load u_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en_q),
    .load_valid    (load_valid),
    .load_kind     (load_kind),
    .load_data     (load_data),
    .load_ready    (load_ready),
    .wr_key        (wr_key),
    .wr_value      (wr_value),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .slot_q        (slot_q),
    .slot_g        (slot_g),
    .slot_nkm1     (slot_nkm1),
    .slot_mode     (slot_mode),
    .slot_s        (slot_s),
    .slot_b        (slot_b),
    .slot_ge       (slot_ge),
    .slot_qidx     (slot_qidx),
    .slot_lastrow  (slot_lastrow),
    .slot_full     (slot_full),
    .slot_free     (slot_free),
    .slot_free_idx (slot_free_idx),
    .rd_busy       (rd_busy),
    .row_busy      (row_busy)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  head_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_full       (slot_full),
    .slot_nkm1       (slot_nkm1),
    .slot_qin        ({slot_qidx[1][3:0], slot_qidx[0][3:0]}),
    .slot_lastrow    (slot_lastrow),
    .slot_s          (slot_s),
    .slot_b          (slot_b),
    .slot_free       (slot_free),
    .slot_free_idx   (slot_free_idx),
    .row_busy        (row_busy),
    .rd_busy         (rd_busy),
    .key_addr        (key_addr),
    .key_low_read    (key_low_read),
    .key_high_read   (key_high_read),
    .value_addr      (value_addr),
    .value_low_read  (value_low_read),
    .value_high_read (value_high_read),
    .kw_load         (kw_load),
    .kw_high         (kw_high),
    .qop_load        (qop_load),
    .qop_slot        (qop_slot),
    .qop_high        (qop_high),
    .hs_hold         (hs_hold),
    .s_load          (s_load),
    .s_scale         (s_scale),
    .b_load          (b_load),
    .b_scale         (b_scale),
    .bw_load         (bw_load),
    .bsel_idx        (bsel_idx),
    .mx_load         (mx_load),
    .mx_first        (mx_first),
    .l_load          (l_load),
    .l_first         (l_first),
    .vw_load         (vw_load),
    .vw_high         (vw_high),
    .acc_load_a      (acc_load_a),
    .acc_load_b      (acc_load_b),
    .acc_first       (acc_first),
    .cp_m            (cp_m),
    .cp_l            (cp_l),
    .cp_a            (cp_a),
    .cp_b            (cp_b),
    .cp_slot         (cp_slot),
    .out_release     (out_release),
    .out_active      (out_active),
    .bias_rd_en      (bias_rd_en),
    .bias_rd_addr    (bias_rd_addr),
    .bias_tile_valid (bias_tile_valid),
    .bias_tile_done  (bias_tile_done),
    .head_busy       (head_busy),
    .en_score        (en_score),
    .en_softmax      (en_softmax),
    .en_value        (en_value),
    .en_out          (en_out)
  );

  // --------------------------------------------------------------------------
  // Key and value SRAMs: reads from head_ctrl, writes from head_load, never
  // in the same cycle (Interface specification, Section 2.3)
  // --------------------------------------------------------------------------
  assign key_low_en      = key_low_read | wr_key;
  assign key_high_en     = key_high_read | wr_key;
  assign value_low_en    = value_low_read | wr_value;
  assign value_high_en   = value_high_read | wr_value;
  assign key_sram_addr   = wr_key ? wr_addr : key_addr;
  assign value_sram_addr = wr_value ? wr_addr : value_addr;

  tae_sram_256x128 u_key_low (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (key_low_en),
    .write      (wr_key),
    .address    (key_sram_addr),
    .write_data (wr_data[127:0]),
    .read_data  (key_low_data)
  );

  tae_sram_256x128 u_key_high (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (key_high_en),
    .write      (wr_key),
    .address    (key_sram_addr),
    .write_data (wr_data[255:128]),
    .read_data  (key_high_data)
  );

  tae_sram_256x128 u_value_low (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (value_low_en),
    .write      (wr_value),
    .address    (value_sram_addr),
    .write_data (wr_data[127:0]),
    .read_data  (value_low_data)
  );

  tae_sram_256x128 u_value_high (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (value_high_en),
    .write      (wr_value),
    .address    (value_sram_addr),
    .write_data (wr_data[255:128]),
    .read_data  (value_high_data)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------
  score_unit u_score (
    .clk           (clk_score),
    .key_low_data  (key_low_data),
    .key_high_data (key_high_data),
    .slot_q        (slot_q),
    .kw_load       (kw_load),
    .kw_high       (kw_high),
    .qop_load      (qop_load),
    .qop_slot      (qop_slot),
    .qop_high      (qop_high),
    .hs_hold       (hs_hold),
    .s_load        (s_load),
    .s_scale       (s_scale),
    .b_load        (b_load),
    .b_scale       (b_scale),
    .bw_load       (bw_load),
    .bsel_idx      (bsel_idx),
    .bias_rd_data  (bias_rd_data),
    .x             (x)
  );

  softmax_unit u_softmax (
    .clk      (clk_softmax),
    .x        (x),
    .mx_load  (mx_load),
    .mx_first (mx_first),
    .l_load   (l_load),
    .l_first  (l_first),
    .m        (m),
    .l        (l),
    .p        (p),
    .rise     (rise)
  );

  value_acc u_value (
    .clk             (clk_value),
    .value_low_data  (value_low_data),
    .value_high_data (value_high_data),
    .vw_load         (vw_load),
    .vw_high         (vw_high),
    .acc_load_a      (acc_load_a),
    .acc_load_b      (acc_load_b),
    .acc_first       (acc_first),
    .p               (p),
    .rise            (rise),
    .acc_a           (acc_a),
    .acc_b           (acc_b)
  );

  head_out u_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .gclk        (clk_out),
    .m           (m),
    .l           (l),
    .acc_a       (acc_a),
    .acc_b       (acc_b),
    .slot_g      (slot_g),
    .slot_qidx   (slot_qidx),
    .slot_mode   (slot_mode),
    .slot_ge     (slot_ge),
    .cp_m        (cp_m),
    .cp_l        (cp_l),
    .cp_a        (cp_a),
    .cp_b        (cp_b),
    .cp_slot     (cp_slot),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_ready   (res_ready),
    .out_release (out_release),
    .out_active  (out_active)
  );

  // --------------------------------------------------------------------------
  // One-cycle max loop: m' is formed from xi (x[20:8]) and taken on the
  // softmax clock's edge after it arrives. The check waits for the
  // partition's own reset, because a gate-level start leaves the top's
  // reset register at a random value.
  // --------------------------------------------------------------------------
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  max_one_cycle: assert property (@(posedge clk_softmax) disable iff (!rst_n || !reset_seen)
    mx_load |=> (m == ($past(mx_first) ? $past(x[20:8])
                                       : ($signed($past(x[20:8])) > $signed($past(m)) ? $past(x[20:8]) : $past(m)))));

endmodule
