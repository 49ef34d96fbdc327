// ============================================================================
// head_load_miter_11.sv
// Load intake against its mutant 11, under the top's use
// ============================================================================

module head_load_miter_11 (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         load_valid,
  input logic [2:0]   load_kind,
  input logic [255:0] load_data,
  input logic         slot_free,
  input logic         slot_free_idx,
  input logic         rd_busy
);

  logic                    load_ready_original;
  logic                    wr_key_original;
  logic                    wr_value_original;
  logic [7:0]              wr_addr_original;
  logic [255:0]            wr_data_original;
  logic [1:0][255:0]       slot_q_original;
  logic [1:0][255:0]       slot_g_original;
  logic [1:0][7:0]         slot_nkm1_original;
  logic [1:0]              slot_mode_original;
  logic [1:0][15:0]        slot_s_original;
  logic [1:0][7:0]         slot_b_original;
  logic [1:0]              slot_ge_original;
  logic [1:0][15:0]        slot_qidx_original;
  logic [1:0]              slot_lastrow_original;
  logic [1:0]              slot_full_original;
  logic                    row_busy_original;
  logic                    load_ready_mutant;
  logic                    wr_key_mutant;
  logic                    wr_value_mutant;
  logic [7:0]              wr_addr_mutant;
  logic [255:0]            wr_data_mutant;
  logic [1:0][255:0]       slot_q_mutant;
  logic [1:0][255:0]       slot_g_mutant;
  logic [1:0][7:0]         slot_nkm1_mutant;
  logic [1:0]              slot_mode_mutant;
  logic [1:0][15:0]        slot_s_mutant;
  logic [1:0][7:0]         slot_b_mutant;
  logic [1:0]              slot_ge_mutant;
  logic [1:0][15:0]        slot_qidx_mutant;
  logic [1:0]              slot_lastrow_mutant;
  logic [1:0]              slot_full_mutant;
  logic                    row_busy_mutant;

  head_load u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_kind     (load_kind),
    .load_data     (load_data),
    .load_ready    (load_ready_original),
    .wr_key        (wr_key_original),
    .wr_value      (wr_value_original),
    .wr_addr       (wr_addr_original),
    .wr_data       (wr_data_original),
    .slot_q        (slot_q_original),
    .slot_g        (slot_g_original),
    .slot_nkm1     (slot_nkm1_original),
    .slot_mode     (slot_mode_original),
    .slot_s        (slot_s_original),
    .slot_b        (slot_b_original),
    .slot_ge       (slot_ge_original),
    .slot_qidx     (slot_qidx_original),
    .slot_lastrow  (slot_lastrow_original),
    .slot_full     (slot_full_original),
    .row_busy      (row_busy_original),
    .slot_free     (slot_free),
    .slot_free_idx (slot_free_idx),
    .rd_busy       (rd_busy)
  );

  head_load_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_kind     (load_kind),
    .load_data     (load_data),
    .load_ready    (load_ready_mutant),
    .wr_key        (wr_key_mutant),
    .wr_value      (wr_value_mutant),
    .wr_addr       (wr_addr_mutant),
    .wr_data       (wr_data_mutant),
    .slot_q        (slot_q_mutant),
    .slot_g        (slot_g_mutant),
    .slot_nkm1     (slot_nkm1_mutant),
    .slot_mode     (slot_mode_mutant),
    .slot_s        (slot_s_mutant),
    .slot_b        (slot_b_mutant),
    .slot_ge       (slot_ge_mutant),
    .slot_qidx     (slot_qidx_mutant),
    .slot_lastrow  (slot_lastrow_mutant),
    .slot_full     (slot_full_mutant),
    .row_busy      (row_busy_mutant),
    .slot_free     (slot_free),
    .slot_free_idx (slot_free_idx),
    .rd_busy       (rd_busy)
  );

  // --------------------------------------------------------------------------
  // Rules of the top
  // --------------------------------------------------------------------------
  // Function mode holds the retimed scan enable at 0. The load ingress
  // offers no beat before the settings fetch, which ends no earlier than
  // the 27th clk edge after reset (interface specification, Section 6.1),
  // so load_valid stays 0 for the first three edges.
  logic [1:0] edges_after_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edges_after_reset <= 2'd0;
    end else if (edges_after_reset != 2'd3) begin
      edges_after_reset <= edges_after_reset + 2'd1;
    end
  end

  always_comb begin
    function_mode: assume (!scan_en);
`ifndef WITHOUT_RESET_RULE
    first_edges_idle: assume ((edges_after_reset == 2'd3) || !load_valid);
`endif
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  // Every register but the wake count, ready and the input register is the
  // same in both designs. The wake count and ready agree from the third
  // edge after reset, and the input register whenever it holds a beat.
`ifndef WITHOUT_RESET_RULE
  always_comb begin
    registers_agree: assert (
      {u_mutant.ld_valid, u_mutant.row_nkm1, u_mutant.row_nqm1, u_mutant.row_mode,
       u_mutant.row_s, u_mutant.row_b, u_mutant.row_ge, u_mutant.phase,
       u_mutant.key_count, u_mutant.query_count, u_mutant.slot_busy,
       u_mutant.slot_full, u_mutant.fill_slot, u_mutant.gate_slot, u_mutant.port_phase,
       u_mutant.port_gate, u_mutant.port_key, u_mutant.port_query, u_mutant.port_nkm1,
       u_mutant.port_nqm1} ==
      {u_original.ld_valid, u_original.row_nkm1, u_original.row_nqm1,
       u_original.row_mode, u_original.row_s, u_original.row_b, u_original.row_ge,
       u_original.phase, u_original.key_count, u_original.query_count,
       u_original.slot_busy, u_original.slot_full, u_original.fill_slot,
       u_original.gate_slot, u_original.port_phase, u_original.port_gate,
       u_original.port_key, u_original.port_query, u_original.port_nkm1,
       u_original.port_nqm1});
    slots_agree: assert (
      {u_mutant.u_qslot.slot_q, u_mutant.u_qslot.slot_g, u_mutant.u_qslot.slot_nkm1,
       u_mutant.u_qslot.slot_mode, u_mutant.u_qslot.slot_s, u_mutant.u_qslot.slot_b,
       u_mutant.u_qslot.slot_ge, u_mutant.u_qslot.slot_qidx,
       u_mutant.u_qslot.slot_lastrow} ==
      {u_original.u_qslot.slot_q, u_original.u_qslot.slot_g,
       u_original.u_qslot.slot_nkm1, u_original.u_qslot.slot_mode,
       u_original.u_qslot.slot_s, u_original.u_qslot.slot_b,
       u_original.u_qslot.slot_ge, u_original.u_qslot.slot_qidx,
       u_original.u_qslot.slot_lastrow});
    wake_after_reset: assert ((edges_after_reset != 2'd3)
                              || ((u_mutant.wake_count == u_original.wake_count)
                                  && (u_mutant.ready_q == u_original.ready_q)));
    wake_in_reset: assert ((edges_after_reset == 2'd3)
                           || ((u_original.wake_count == 2'd0) && !u_original.ready_q
                               && ({1'b0, u_mutant.wake_count} <= 3'd2 - {1'b0, edges_after_reset})));
    beat_agrees: assert (!u_original.ld_valid
                         || ({u_mutant.ld_kind, u_mutant.ld_data}
                             == {u_original.ld_kind, u_original.ld_data}));
  end
`endif

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // load_ready counts only with load_valid, and the write data only with a
  // write.
  always_comb begin
    outputs_agree: assert (
      {wr_key_mutant, wr_value_mutant, wr_addr_mutant, slot_q_mutant, slot_g_mutant,
       slot_nkm1_mutant, slot_mode_mutant, slot_s_mutant, slot_b_mutant,
       slot_ge_mutant, slot_qidx_mutant, slot_lastrow_mutant, slot_full_mutant,
       row_busy_mutant} ==
      {wr_key_original, wr_value_original, wr_addr_original, slot_q_original,
       slot_g_original, slot_nkm1_original, slot_mode_original, slot_s_original,
       slot_b_original, slot_ge_original, slot_qidx_original, slot_lastrow_original,
       slot_full_original, row_busy_original});
    ready_agrees: assert (!load_valid || (load_ready_mutant == load_ready_original));
    write_data_agrees: assert (!(wr_key_original || wr_value_original)
                               || (wr_data_mutant == wr_data_original));
  end

endmodule
