// ============================================================================
// head_ctrl_miter_21.sv
// Query controller against its mutant 21, with invariants
// ============================================================================

module head_ctrl_miter_21 (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       slot_full,
  input logic [1:0][7:0]  slot_nkm1,
  input logic [1:0][3:0]  slot_qin,
  input logic [1:0]       slot_lastrow,
  input logic [1:0][15:0] slot_s,
  input logic [1:0][7:0]  slot_b,
  input logic             row_busy,
  input logic             out_release,
  input logic             out_active,
  input logic             bias_tile_valid
);

  head_ctrl u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_full       (slot_full),
    .slot_nkm1       (slot_nkm1),
    .slot_qin        (slot_qin),
    .slot_lastrow    (slot_lastrow),
    .slot_s          (slot_s),
    .slot_b          (slot_b),
    .row_busy        (row_busy),
    .out_release     (out_release),
    .out_active      (out_active),
    .bias_tile_valid (bias_tile_valid)
  );

  head_ctrl_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_full       (slot_full),
    .slot_nkm1       (slot_nkm1),
    .slot_qin        (slot_qin),
    .slot_lastrow    (slot_lastrow),
    .slot_s          (slot_s),
    .slot_b          (slot_b),
    .row_busy        (row_busy),
    .out_release     (out_release),
    .out_active      (out_active),
    .bias_tile_valid (bias_tile_valid)
  );

  // --------------------------------------------------------------------------
  // Started queries whose result is not yet copied
  // --------------------------------------------------------------------------
  logic       query_unissued;
  logic [2:0] last_keys;
  logic [2:0] owned;

  assign query_unissued = u_original.run
                        & ~(u_original.kphase & (u_original.kcount == u_original.cur_nkm1));

  always_comb begin
    last_keys = 3'd0;
    for (int stage = 0; stage < 12; stage++) begin
      last_keys = last_keys + {2'd0, u_original.kp_valid[stage] & u_original.kp_last[stage]};
    end
  end

  assign owned = {2'd0, query_unissued} + last_keys + {2'd0, |u_original.cpd}
               + {2'd0, u_original.def_pend};

  // --------------------------------------------------------------------------
  // Invariants and outputs
  // --------------------------------------------------------------------------
  // Every register but def_slot is the same in both designs, and def_slot
  // agrees while a deferred copy waits, the only time that it is read.
  always_comb begin
    owners_of_queries: assert (owned == {1'b0, u_original.out_owners});
    owners_at_most_two: assert (owned <= 3'd2);
    buffer_free_for_two: assert ((owned != 3'd2) || !u_original.ob_full);
    registers_agree: assert (
      {u_mutant.run, u_mutant.kphase, u_mutant.kcount, u_mutant.run_slot,
       u_mutant.cur_slot, u_mutant.cur_nkm1, u_mutant.cur_qin,
       u_mutant.cur_tlast, u_mutant.kaddr, u_mutant.kp_valid,
       u_mutant.kp_first, u_mutant.kp_last, u_mutant.kp_slot, u_mutant.kp_klo,
       u_mutant.vaddr, u_mutant.bl_en, u_mutant.bl_addr, u_mutant.bl_done,
       u_mutant.done_q, u_mutant.btv_q, u_mutant.tile_hold,
       u_mutant.done_count, u_mutant.cpn, u_mutant.cpd, u_mutant.def_pend,
       u_mutant.ob_full, u_mutant.out_owners, u_mutant.drain, u_mutant.busy_q,
       u_mutant.en_score_q, u_mutant.en_softmax_q, u_mutant.en_value_q,
       u_mutant.en_out_q} ==
      {u_original.run, u_original.kphase, u_original.kcount,
       u_original.run_slot, u_original.cur_slot, u_original.cur_nkm1,
       u_original.cur_qin, u_original.cur_tlast, u_original.kaddr,
       u_original.kp_valid, u_original.kp_first, u_original.kp_last,
       u_original.kp_slot, u_original.kp_klo, u_original.vaddr,
       u_original.bl_en, u_original.bl_addr, u_original.bl_done,
       u_original.done_q, u_original.btv_q, u_original.tile_hold,
       u_original.done_count, u_original.cpn, u_original.cpd,
       u_original.def_pend, u_original.ob_full, u_original.out_owners,
       u_original.drain, u_original.busy_q, u_original.en_score_q,
       u_original.en_softmax_q, u_original.en_value_q, u_original.en_out_q});
    pending_slot_agrees: assert (!u_original.def_pend || (u_mutant.def_slot == u_original.def_slot));
    outputs_agree: assert (
      {u_mutant.slot_free, u_mutant.slot_free_idx, u_mutant.rd_busy,
       u_mutant.key_addr, u_mutant.key_low_read, u_mutant.key_high_read,
       u_mutant.value_addr, u_mutant.value_low_read, u_mutant.value_high_read,
       u_mutant.kw_load, u_mutant.kw_high, u_mutant.qop_load,
       u_mutant.qop_slot, u_mutant.qop_high, u_mutant.hs_hold,
       u_mutant.s_load, u_mutant.s_scale, u_mutant.b_load, u_mutant.b_scale,
       u_mutant.bw_load, u_mutant.bsel_idx, u_mutant.mx_load,
       u_mutant.mx_first, u_mutant.l_load, u_mutant.l_first, u_mutant.vw_load,
       u_mutant.vw_high, u_mutant.acc_load_a, u_mutant.acc_load_b,
       u_mutant.acc_first, u_mutant.cp_m, u_mutant.cp_l, u_mutant.cp_a,
       u_mutant.cp_b, u_mutant.cp_slot, u_mutant.bias_rd_en,
       u_mutant.bias_rd_addr, u_mutant.bias_tile_done, u_mutant.head_busy,
       u_mutant.en_score, u_mutant.en_softmax, u_mutant.en_value,
       u_mutant.en_out} ==
      {u_original.slot_free, u_original.slot_free_idx, u_original.rd_busy,
       u_original.key_addr, u_original.key_low_read, u_original.key_high_read,
       u_original.value_addr, u_original.value_low_read,
       u_original.value_high_read, u_original.kw_load, u_original.kw_high,
       u_original.qop_load, u_original.qop_slot, u_original.qop_high,
       u_original.hs_hold, u_original.s_load, u_original.s_scale,
       u_original.b_load, u_original.b_scale, u_original.bw_load,
       u_original.bsel_idx, u_original.mx_load, u_original.mx_first,
       u_original.l_load, u_original.l_first, u_original.vw_load,
       u_original.vw_high, u_original.acc_load_a, u_original.acc_load_b,
       u_original.acc_first, u_original.cp_m, u_original.cp_l,
       u_original.cp_a, u_original.cp_b, u_original.cp_slot,
       u_original.bias_rd_en, u_original.bias_rd_addr,
       u_original.bias_tile_done, u_original.head_busy, u_original.en_score,
       u_original.en_softmax, u_original.en_value, u_original.en_out});
  end

endmodule
