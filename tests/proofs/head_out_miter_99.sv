// ============================================================================
// head_out_miter_99.sv
// Query controller and output unit against mutant 99
// ============================================================================

module head_out_miter_99 (
  input logic              clk,
  input logic              rst_n,
  input logic [1:0]        slot_full,
  input logic [1:0][7:0]   slot_nkm1,
  input logic [1:0][3:0]   slot_qin,
  input logic [1:0]        slot_lastrow,
  input logic [1:0][15:0]  slot_s,
  input logic [1:0][7:0]   slot_b,
  input logic              row_busy,
  input logic              bias_tile_valid,
  input logic [12:0]       m,
  input logic [23:0]       l,
  input logic [15:0][31:0] acc_a,
  input logic [15:0][31:0] acc_b,
  input logic [1:0][255:0] slot_g,
  input logic [1:0][15:0]  slot_qidx,
  input logic [1:0]        slot_mode,
  input logic [1:0]        slot_ge,
  input logic              res_ready
);

  // Original pair
  logic release_original;
  logic active_original;

  head_ctrl u_ctrl_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_full       (slot_full),
    .slot_nkm1       (slot_nkm1),
    .slot_qin        (slot_qin),
    .slot_lastrow    (slot_lastrow),
    .slot_s          (slot_s),
    .slot_b          (slot_b),
    .row_busy        (row_busy),
    .out_release     (release_original),
    .out_active      (active_original),
    .bias_tile_valid (bias_tile_valid)
  );

  head_out u_out_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .gclk        (clk),
    .m           (m),
    .l           (l),
    .acc_a       (acc_a),
    .acc_b       (acc_b),
    .slot_g      (slot_g),
    .slot_qidx   (slot_qidx),
    .slot_mode   (slot_mode),
    .slot_ge     (slot_ge),
    .cp_m        (u_ctrl_original.cp_m),
    .cp_l        (u_ctrl_original.cp_l),
    .cp_a        (u_ctrl_original.cp_a),
    .cp_b        (u_ctrl_original.cp_b),
    .cp_slot     (u_ctrl_original.cp_slot),
    .res_ready   (res_ready),
    .out_release (release_original),
    .out_active  (active_original)
  );

  // Mutant pair
  logic release_mutant;
  logic active_mutant;

  head_ctrl u_ctrl_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_full       (slot_full),
    .slot_nkm1       (slot_nkm1),
    .slot_qin        (slot_qin),
    .slot_lastrow    (slot_lastrow),
    .slot_s          (slot_s),
    .slot_b          (slot_b),
    .row_busy        (row_busy),
    .out_release     (release_mutant),
    .out_active      (active_mutant),
    .bias_tile_valid (bias_tile_valid)
  );

  head_out_mutant u_out_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .gclk        (clk),
    .m           (m),
    .l           (l),
    .acc_a       (acc_a),
    .acc_b       (acc_b),
    .slot_g      (slot_g),
    .slot_qidx   (slot_qidx),
    .slot_mode   (slot_mode),
    .slot_ge     (slot_ge),
    .cp_m        (u_ctrl_mutant.cp_m),
    .cp_l        (u_ctrl_mutant.cp_l),
    .cp_a        (u_ctrl_mutant.cp_a),
    .cp_b        (u_ctrl_mutant.cp_b),
    .cp_slot     (u_ctrl_mutant.cp_slot),
    .res_ready   (res_ready),
    .out_release (release_mutant),
    .out_active  (active_mutant)
  );

  // --------------------------------------------------------------------------
  // Outputs of the controller
  // --------------------------------------------------------------------------
  // The output unit's own outputs then follow, since both units see the
  // same copies and res_ready.
  always_comb begin
    outputs_agree: assert (
      {u_ctrl_mutant.slot_free, u_ctrl_mutant.slot_free_idx, u_ctrl_mutant.rd_busy,
       u_ctrl_mutant.key_addr, u_ctrl_mutant.key_low_read, u_ctrl_mutant.key_high_read,
       u_ctrl_mutant.value_addr, u_ctrl_mutant.value_low_read,
       u_ctrl_mutant.value_high_read, u_ctrl_mutant.kw_load, u_ctrl_mutant.kw_high,
       u_ctrl_mutant.qop_load, u_ctrl_mutant.qop_slot, u_ctrl_mutant.qop_high,
       u_ctrl_mutant.hs_hold, u_ctrl_mutant.s_load, u_ctrl_mutant.s_scale,
       u_ctrl_mutant.b_load, u_ctrl_mutant.b_scale, u_ctrl_mutant.bw_load,
       u_ctrl_mutant.bsel_idx, u_ctrl_mutant.mx_load, u_ctrl_mutant.mx_first,
       u_ctrl_mutant.l_load, u_ctrl_mutant.l_first, u_ctrl_mutant.vw_load,
       u_ctrl_mutant.vw_high, u_ctrl_mutant.acc_load_a, u_ctrl_mutant.acc_load_b,
       u_ctrl_mutant.acc_first, u_ctrl_mutant.cp_m, u_ctrl_mutant.cp_l, u_ctrl_mutant.cp_a,
       u_ctrl_mutant.cp_b, u_ctrl_mutant.cp_slot, u_ctrl_mutant.bias_rd_en,
       u_ctrl_mutant.bias_rd_addr, u_ctrl_mutant.bias_tile_done, u_ctrl_mutant.head_busy,
       u_ctrl_mutant.en_score, u_ctrl_mutant.en_softmax, u_ctrl_mutant.en_value,
       u_ctrl_mutant.en_out} ==
      {u_ctrl_original.slot_free, u_ctrl_original.slot_free_idx, u_ctrl_original.rd_busy,
       u_ctrl_original.key_addr, u_ctrl_original.key_low_read,
       u_ctrl_original.key_high_read, u_ctrl_original.value_addr,
       u_ctrl_original.value_low_read, u_ctrl_original.value_high_read,
       u_ctrl_original.kw_load, u_ctrl_original.kw_high, u_ctrl_original.qop_load,
       u_ctrl_original.qop_slot, u_ctrl_original.qop_high, u_ctrl_original.hs_hold,
       u_ctrl_original.s_load, u_ctrl_original.s_scale, u_ctrl_original.b_load,
       u_ctrl_original.b_scale, u_ctrl_original.bw_load, u_ctrl_original.bsel_idx,
       u_ctrl_original.mx_load, u_ctrl_original.mx_first, u_ctrl_original.l_load,
       u_ctrl_original.l_first, u_ctrl_original.vw_load, u_ctrl_original.vw_high,
       u_ctrl_original.acc_load_a, u_ctrl_original.acc_load_b, u_ctrl_original.acc_first,
       u_ctrl_original.cp_m, u_ctrl_original.cp_l, u_ctrl_original.cp_a,
       u_ctrl_original.cp_b, u_ctrl_original.cp_slot, u_ctrl_original.bias_rd_en,
       u_ctrl_original.bias_rd_addr, u_ctrl_original.bias_tile_done,
       u_ctrl_original.head_busy, u_ctrl_original.en_score, u_ctrl_original.en_softmax,
       u_ctrl_original.en_value, u_ctrl_original.en_out});
  end

endmodule
