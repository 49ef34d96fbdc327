// ============================================================================
// head_ctrl_miter_94.sv
// Load intake and query controller against mutant 94
// ============================================================================

module head_ctrl_miter_94 (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         load_valid,
  input logic [2:0]   load_kind,
  input logic [255:0] load_data,
  input logic         out_release,
  input logic         out_active,
  input logic         bias_tile_valid
);

  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_KEY    = 3'd1;
  localparam logic [2:0] KIND_VALUE  = 3'd2;
  localparam logic [2:0] KIND_QUERY  = 3'd3;
  localparam logic [2:0] KIND_GATE   = 3'd4;

  logic              load_ready;
  logic [1:0][7:0]   slot_nkm1;
  logic [1:0][15:0]  slot_s;
  logic [1:0][7:0]   slot_b;
  logic [1:0][15:0]  slot_qidx;
  logic [1:0]        slot_lastrow;
  logic [1:0]        slot_full;
  logic              row_busy;

  // --------------------------------------------------------------------------
  // Load intake, driven by the original controller
  // --------------------------------------------------------------------------
  // While the controllers agree, a second intake driven by the mutant would
  // follow this one exactly, so one serves both.
  head_load u_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_kind     (load_kind),
    .load_data     (load_data),
    .load_ready    (load_ready),
    .wr_key        (),
    .wr_value      (),
    .wr_addr       (),
    .wr_data       (),
    .slot_q        (),
    .slot_g        (),
    .slot_nkm1     (slot_nkm1),
    .slot_mode     (),
    .slot_s        (slot_s),
    .slot_b        (slot_b),
    .slot_ge       (),
    .slot_qidx     (slot_qidx),
    .slot_lastrow  (slot_lastrow),
    .slot_full     (slot_full),
    .slot_free     (u_original.slot_free),
    .slot_free_idx (u_original.slot_free_idx),
    .rd_busy       (u_original.rd_busy),
    .row_busy      (row_busy)
  );

  head_ctrl u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_full       (slot_full),
    .slot_nkm1       (slot_nkm1),
    .slot_qin        ({slot_qidx[1][3:0], slot_qidx[0][3:0]}),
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
    .slot_qin        ({slot_qidx[1][3:0], slot_qidx[0][3:0]}),
    .slot_lastrow    (slot_lastrow),
    .slot_s          (slot_s),
    .slot_b          (slot_b),
    .row_busy        (row_busy),
    .out_release     (out_release),
    .out_active      (out_active),
    .bias_tile_valid (bias_tile_valid)
  );

  // --------------------------------------------------------------------------
  // Rules of the load port
  // --------------------------------------------------------------------------
  // Every beat that transfers has the kind that the stated order of a row
  // gives it (interface specification, Section 2.1): a header, a key and a
  // value beat for each key, then a query and a gate beat for each query.
  // A core reset starts a new row. Function mode holds the retimed scan
  // enable at 0.
  logic [2:0]  kind_due;
  logic [7:0]  keys_left;
  logic [15:0] queries_left;
  logic        transfer;

  assign transfer = load_valid & load_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_due <= KIND_HEADER;
    end else if (transfer) begin
      case (kind_due)
        KIND_HEADER: begin
          kind_due     <= KIND_KEY;
          keys_left    <= load_data[15:8];
          queries_left <= load_data[31:16];
        end
        KIND_KEY: begin
          kind_due <= KIND_VALUE;
        end
        KIND_VALUE: begin
          kind_due  <= (keys_left == 8'd0) ? KIND_QUERY : KIND_KEY;
          keys_left <= keys_left - 8'd1;
        end
        KIND_QUERY: begin
          kind_due <= KIND_GATE;
        end
        default: begin
          kind_due     <= (queries_left == 16'd0) ? KIND_HEADER : KIND_QUERY;
          queries_left <= queries_left - 16'd1;
        end
      endcase
    end
  end

  always_comb begin
    function_mode: assume (!scan_en);
`ifndef WITHOUT_ORDER_RULE
    row_order: assume (!transfer || (load_kind == kind_due));
`endif
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  // The mutant loads cur_nkm1 in every idle cycle without a start, so at a
  // start it holds the tag of the previous cycle, or the running query's
  // value after a query that ended on that edge. Both equal the started
  // slot's tag: a slot is written only while it is free, and every query
  // alive shares one key count, since a row's first key beat waits until
  // no query of the row before it is left.
`ifndef WITHOUT_ORDER_RULE
  logic       loaded;
  logic [7:0] loaded_tag;
  logic       keys_begun;
  logic       alive;
  logic [7:0] alive_tag;
  logic       running;
  logic       query_unissued;
  logic [2:0] last_keys;
  logic [2:0] owned;
  logic       last_keys_held;

  always_ff @(posedge clk) begin
    loaded     <= rst_n & ~u_original.run & ~u_original.kphase & ~u_original.start;
    loaded_tag <= slot_nkm1[u_original.run_slot];
    if (!rst_n) begin
      keys_begun <= 1'b0;
    end else if (transfer && (load_kind == KIND_HEADER)) begin
      keys_begun <= 1'b0;
    end else if (transfer && (load_kind == KIND_KEY)) begin
      keys_begun <= 1'b1;
    end
  end

  assign running   = u_original.run | u_original.kphase;
  assign alive     = running | (|u_load.slot_busy);
  assign alive_tag = running ? u_original.cur_nkm1
                   : (u_load.slot_busy[0] ? slot_nkm1[0] : slot_nkm1[1]);

  assign query_unissued = u_original.run
                        & ~(u_original.kphase & (u_original.kcount == u_original.cur_nkm1));

  always_comb begin
    last_keys = 3'd0;
    for (int stage = 0; stage < 12; stage++) begin
      last_keys = last_keys + {2'd0, u_original.kp_valid[stage] & u_original.kp_last[stage]};
    end
  end

  always_comb begin
    last_keys_held = 1'b1;
    for (int stage = 0; stage < 12; stage++) begin
      if (u_original.kp_valid[stage] && u_original.kp_last[stage]
          && !u_load.slot_full[u_original.kp_slot[stage]]) begin
        last_keys_held = 1'b0;
      end
    end
  end

  assign owned = {2'd0, query_unissued} + last_keys + {2'd0, |u_original.cpd}
               + {2'd0, u_original.def_pend};

  always_comb begin
    registers_agree: assert (
      {u_mutant.run, u_mutant.kphase, u_mutant.kcount, u_mutant.run_slot,
       u_mutant.cur_slot, u_mutant.cur_qin, u_mutant.cur_tlast, u_mutant.kaddr,
       u_mutant.kp_valid, u_mutant.kp_first, u_mutant.kp_last, u_mutant.kp_slot,
       u_mutant.kp_klo, u_mutant.vaddr, u_mutant.bl_en, u_mutant.bl_addr,
       u_mutant.done_q, u_mutant.btv_q, u_mutant.tile_hold,
       u_mutant.done_count, u_mutant.cpn, u_mutant.cpd, u_mutant.def_pend,
       u_mutant.def_slot, u_mutant.ob_full, u_mutant.out_owners, u_mutant.drain,
       u_mutant.busy_q, u_mutant.en_score_q, u_mutant.en_softmax_q,
       u_mutant.en_value_q, u_mutant.en_out_q} ==
      {u_original.run, u_original.kphase, u_original.kcount, u_original.run_slot,
       u_original.cur_slot, u_original.cur_qin, u_original.cur_tlast, u_original.kaddr,
       u_original.kp_valid, u_original.kp_first, u_original.kp_last,
       u_original.kp_slot, u_original.kp_klo, u_original.vaddr, u_original.bl_en,
       u_original.bl_addr, u_original.done_q, u_original.btv_q,
       u_original.tile_hold, u_original.done_count, u_original.cpn, u_original.cpd,
       u_original.def_pend, u_original.def_slot, u_original.ob_full,
       u_original.out_owners, u_original.drain, u_original.busy_q,
       u_original.en_score_q, u_original.en_softmax_q, u_original.en_value_q,
       u_original.en_out_q});
    bias_done_agrees: assert ((u_mutant.bl_done & u_original.bl_en)
                              == (u_original.bl_done & u_original.bl_en));
    running_count_agrees: assert (!running || (u_mutant.cur_nkm1 == u_original.cur_nkm1));
    idle_count_follows: assert (running
                                || (u_mutant.cur_nkm1 == (loaded ? loaded_tag : u_original.cur_nkm1)));
    start_tag_known: assert (!u_original.start
                             || ((loaded ? loaded_tag : u_original.cur_nkm1)
                                 == slot_nkm1[u_original.run_slot]));

    // Slots
    full_is_busy: assert ((u_load.slot_full & ~u_load.slot_busy) == 2'b00);
    gate_slot_held: assert (!(u_load.ld_valid && (u_load.ld_kind == KIND_GATE))
                            || (u_load.slot_busy[u_load.gate_slot]
                                && !u_load.slot_full[u_load.gate_slot]));
    query_then_gate: assert ((kind_due != KIND_GATE) || u_load.is_query
                             || (u_load.slot_busy[u_load.gate_slot]
                                 && !u_load.slot_full[u_load.gate_slot]));
    query_in_register: assert (!u_load.is_query || (kind_due == KIND_GATE));
    gate_in_register: assert (!(u_load.ld_valid && (u_load.ld_kind == KIND_GATE))
                              || (kind_due == KIND_QUERY) || (kind_due == KIND_HEADER));
    slot_waits_for_gate: assert ((!u_load.slot_busy[0] || u_load.slot_full[0]
                                  || (u_load.gate_slot == 1'b0))
                                 && (!u_load.slot_busy[1] || u_load.slot_full[1]
                                     || (u_load.gate_slot == 1'b1)));
    slots_in_order: assert (
      ((u_load.slot_busy == 2'b00) && (owned == 3'd0)
       && (u_original.run_slot == u_load.fill_slot))
      || ((u_load.slot_busy != 2'b00) && !(&u_load.slot_busy) && (owned == 3'd0)
          && (u_original.run_slot == ~u_load.fill_slot))
      || ((u_load.slot_busy != 2'b00) && !(&u_load.slot_busy) && (owned == 3'd1)
          && (u_original.cur_slot == ~u_load.fill_slot)
          && (u_original.run_slot == u_load.fill_slot))
      || ((&u_load.slot_busy) && (owned == 3'd0) && (u_original.run_slot == u_load.fill_slot))
      || ((&u_load.slot_busy) && (owned == 3'd1) && (u_original.cur_slot == u_load.fill_slot)
          && (u_original.run_slot == ~u_load.fill_slot))
      || ((&u_load.slot_busy) && (owned == 3'd2) && (u_original.cur_slot == ~u_load.fill_slot)
          && (u_original.run_slot == u_load.fill_slot)));
    fill_after_busy: assert (!u_load.slot_busy[u_load.fill_slot] || (&u_load.slot_busy));
    query_ready_when_free: assert (!((u_load.port_phase == 2'd2) && !u_load.port_gate
                                     && u_load.ready_q)
                                   || !(&u_load.slot_busy));
    one_query_without_gate: assert ((u_load.slot_busy & ~u_load.slot_full) == 2'b00
                                    || (!u_load.is_query
                                        && ((kind_due == KIND_GATE)
                                            || (u_load.ld_valid
                                                && (u_load.ld_kind == KIND_GATE)))));
    query_to_free_slot: assert (!u_load.is_query || !u_load.slot_busy[u_load.fill_slot]);
    busy_slots_agree: assert (!(&u_load.slot_busy) || (slot_nkm1[0] == slot_nkm1[1]));
    busy_slot_of_run: assert (!running
                              || ((!u_load.slot_busy[0] || (slot_nkm1[0] == u_original.cur_nkm1))
                                  && (!u_load.slot_busy[1] || (slot_nkm1[1] == u_original.cur_nkm1))));
    query_of_alive_row: assert (!(u_load.is_query && alive) || (u_load.row_nkm1 == alive_tag));
    new_row_waits: assert (!alive || (u_load.row_nkm1 == alive_tag)
                           || ((kind_due == KIND_KEY) && !keys_begun));
    key_ready_when_free: assert (!((u_load.port_phase == 2'd1) && u_load.ready_q) || !alive);
    start_keeps_slot: assert (!u_original.start || !u_original.slot_free
                              || (u_original.slot_free_idx != u_original.run_slot));

    // Slots of the queries that own a result
    deferred_slot: assert (!(u_original.def_pend || (|u_original.cpd)) || (owned != 3'd1)
                           || (u_original.def_slot == u_original.cur_slot));
    slots_apart: assert (!(running || (u_original.out_owners != 2'd0) || u_original.def_pend
                           || (|u_original.cpd) || (|u_original.kp_valid))
                         || (u_original.run_slot != u_original.cur_slot));
    last_key_slot: assert ((owned != 3'd1) || query_unissued
                           || ((u_original.kp_valid[11:0] & u_original.kp_last
                                & (u_original.kp_slot ^ {12{u_original.cur_slot}})) == 12'd0));

    owned_slots_full: assert ((!query_unissued || u_load.slot_full[u_original.cur_slot])
                              && last_keys_held
                              && (!(u_original.def_pend || (|u_original.cpd))
                                  || u_load.slot_full[u_original.def_slot]));

    // Port-side tracker of the intake against the row order
    tracker_header: assert ((kind_due == KIND_HEADER) == (u_load.port_phase == 2'd0));
    tracker_keys: assert (((kind_due == KIND_KEY) || (kind_due == KIND_VALUE))
                          == (u_load.port_phase == 2'd1));
    tracker_queries: assert (((kind_due == KIND_QUERY) || (kind_due == KIND_GATE))
                             == (u_load.port_phase == 2'd2));
    tracker_gate: assert (u_load.port_gate == (kind_due == KIND_GATE));
    tracker_key_count: assert ((u_load.port_phase != 2'd1)
                               || (keys_left == u_load.port_nkm1 - u_load.port_key));
    tracker_query_count: assert ((u_load.port_phase == 2'd0)
                                 || (queries_left == u_load.port_nqm1 - u_load.port_query));
    kind_known: assert (kind_due <= KIND_GATE);

    // Started queries whose result is not yet copied
    owners_of_queries: assert (owned == {1'b0, u_original.out_owners});
    owners_at_most_two: assert (owned <= 3'd2);
    buffer_free_for_two: assert ((owned != 3'd2) || !u_original.ob_full);
  end
`endif

  // --------------------------------------------------------------------------
  // Outputs of the controller
  // --------------------------------------------------------------------------
  always_comb begin
    outputs_agree: assert (
      {u_mutant.slot_free, u_mutant.slot_free_idx, u_mutant.rd_busy, u_mutant.key_addr,
       u_mutant.key_low_read, u_mutant.key_high_read, u_mutant.value_addr,
       u_mutant.value_low_read, u_mutant.value_high_read, u_mutant.kw_load,
       u_mutant.kw_high, u_mutant.qop_load, u_mutant.qop_slot, u_mutant.qop_high,
       u_mutant.hs_hold, u_mutant.s_load, u_mutant.s_scale, u_mutant.b_load,
       u_mutant.b_scale, u_mutant.bw_load, u_mutant.bsel_idx, u_mutant.mx_load,
       u_mutant.mx_first, u_mutant.l_load, u_mutant.l_first, u_mutant.vw_load,
       u_mutant.vw_high, u_mutant.acc_load_a, u_mutant.acc_load_b, u_mutant.acc_first,
       u_mutant.cp_m, u_mutant.cp_l, u_mutant.cp_a, u_mutant.cp_b, u_mutant.cp_slot,
       u_mutant.bias_rd_en, u_mutant.bias_rd_addr, u_mutant.bias_tile_done,
       u_mutant.head_busy, u_mutant.en_score, u_mutant.en_softmax, u_mutant.en_value,
       u_mutant.en_out} ==
      {u_original.slot_free, u_original.slot_free_idx, u_original.rd_busy,
       u_original.key_addr, u_original.key_low_read, u_original.key_high_read,
       u_original.value_addr, u_original.value_low_read, u_original.value_high_read,
       u_original.kw_load, u_original.kw_high, u_original.qop_load,
       u_original.qop_slot, u_original.qop_high, u_original.hs_hold, u_original.s_load,
       u_original.s_scale, u_original.b_load, u_original.b_scale, u_original.bw_load,
       u_original.bsel_idx, u_original.mx_load, u_original.mx_first, u_original.l_load,
       u_original.l_first, u_original.vw_load, u_original.vw_high,
       u_original.acc_load_a, u_original.acc_load_b, u_original.acc_first,
       u_original.cp_m, u_original.cp_l, u_original.cp_a, u_original.cp_b,
       u_original.cp_slot, u_original.bias_rd_en, u_original.bias_rd_addr,
       u_original.bias_tile_done, u_original.head_busy, u_original.en_score,
       u_original.en_softmax, u_original.en_value, u_original.en_out});
  end

endmodule
