// ============================================================================
// head_ctrl.sv
// Query start, key issue, SRAM read schedule, bias reads, result copies
// ============================================================================

// Edges are counted from the edge that loads a key's K-low address (edge 0),
// as in the specification, Section 2.5. A query issues one key every two
// edges and never stalls once started. The key pipeline below carries, for
// each stage k, a bit that is 1 in the cycle after edge k of a key (kp_valid)
// with the key's first and last flags, slot and key index bits, so that a
// register loaded on edge n of a key is enabled by stage n-1.
//
// Start of a query: its slot is full, its bias tile is released to this head
// when it is the first query of a tile, and the output buffer can take the
// result of the query that runs before it:
//   - out_owners counts the started queries whose result has not yet been
//     copied toward the output buffer;
//   - with none, a query may start (its own copy waits if it must, below);
//   - with one (the query now ending), the buffer must be empty, so that the
//     ending query's result is copied on the edges after its last updates.
// At edge 12 of a query's last key the copy is decided. With the buffer
// empty, m, the gates and the query's tags are copied on edge 12, l on edge
// 14 and the accumulators on edges 16 and 17. With the buffer still full
// (only when no later query has started), the result waits in the unit
// registers, the slot stays held, and everything is copied at once as soon
// as the buffer is released; no query starts before that copy.
//
// Bias tile rule: starting the last query of a tile sets tile_hold.
// bias_tile_done pulses on the edge after that query's last bias address.
// tile_hold clears on the fourth edge after the pulse edge, so the
// bias_tile_valid sample used after that was taken at least three cycles
// after the pulse, when the top has already dropped it for this head. The
// first query of a tile starts only with tile_hold clear and the sampled
// bias_tile_valid at 1.
module head_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  // Query slots
  input  logic [1:0]        slot_full,
  input  logic [1:0][7:0]   slot_nkm1,
  input  logic [1:0][3:0]   slot_qin,
  input  logic [1:0]        slot_lastrow,
  input  logic [1:0][15:0]  slot_s,
  input  logic [1:0][7:0]   slot_b,
  output logic              slot_free,
  output logic              slot_free_idx,
  input  logic              row_busy,
  output logic              rd_busy,
  // Key and value SRAM reads
  output logic [7:0]        key_addr,
  output logic              key_low_read,
  output logic              key_high_read,
  output logic [7:0]        value_addr,
  output logic              value_low_read,
  output logic              value_high_read,
  // Score unit
  output logic              kw_load,
  output logic              kw_high,
  output logic              qop_load,
  output logic              qop_slot,
  output logic              qop_high,
  output logic              hs_hold,
  output logic              s_load,
  output logic [15:0]       s_scale,
  output logic              b_load,
  output logic [7:0]        b_scale,
  output logic              bw_load,
  output logic [3:0]        bsel_idx,
  // Softmax unit
  output logic              mx_load,
  output logic              mx_first,
  output logic              l_load,
  output logic              l_first,
  // Value accumulators
  output logic              vw_load,
  output logic              vw_high,
  output logic              acc_load_a,
  output logic              acc_load_b,
  output logic              acc_first,
  // Result copies toward the output buffer
  output logic              cp_m,
  output logic              cp_l,
  output logic              cp_a,
  output logic              cp_b,
  output logic              cp_slot,
  input  logic              out_release,
  input  logic              out_active,
  // Bias reads
  output logic              bias_rd_en,
  output logic [7:0]        bias_rd_addr,
  input  logic              bias_tile_valid,
  output logic              bias_tile_done,
  // Status and clock gate enables
  output logic              head_busy,
  output logic              en_score,
  output logic              en_softmax,
  output logic              en_value,
  output logic              en_out
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  // Key issue
  logic             run;
  logic             kphase;
  logic [7:0]       kcount;
  logic             run_slot;
  logic             cur_slot;
  logic [7:0]       cur_nkm1;
  logic [3:0]       cur_qin;
  logic             cur_tlast;
  logic [7:0]       kaddr;
  logic [7:0]       vaddr;

  logic [3:0]       run_qin;
  logic             start;
  logic             start_ok;
  logic             first_of_tile;
  logic             last_of_tile;
  logic             tile_ok;
  logic             out_ok;
  logic             issue;
  logic [7:0]       iss_key;
  logic [7:0]       iss_nkm1;
  logic             iss_slot;
  logic [3:0]       iss_qin;
  logic             iss_tlast;
  logic             iss_last;

  // Key pipeline, stage k is the cycle after edge k
  logic [15:0]      kp_valid;
  logic [15:0]      kp_first;
  logic [11:0]      kp_last;
  logic [11:0]      kp_slot;
  logic [8:0][3:0]  kp_klo;

  // Bias address line, stage k loaded on edge k
  logic [5:0]       bl_en;
  logic [5:0][7:0]  bl_addr;
  logic [5:0]       bl_done;
  logic             done_q;
  logic             done_d;

  // Bias tile hold
  logic             btv_q;
  logic             tile_hold;
  logic [2:0]       done_count;

  // Result copies
  logic [1:0]       out_owners;
  logic             ob_full;
  logic             last_at12;
  logic             copy_now;
  logic             copy_defer;
  logic [4:0]       cpn;
  logic [4:0]       cpd;
  logic             def_pend;
  logic             def_slot;
  logic             def_copy;

  // Activity
  logic             busy;
  logic [1:0]       drain;
  logic             busy_q;
  logic             en_score_q;
  logic             en_softmax_q;
  logic             en_value_q;
  logic             en_out_q;

  // --------------------------------------------------------------------------
  // Query start
  // --------------------------------------------------------------------------
  assign run_qin       = slot_qin[run_slot];
  assign first_of_tile = (run_qin == 4'd0);
  assign last_of_tile  = (run_qin == 4'd15) | slot_lastrow[run_slot];
  assign tile_ok       = ~first_of_tile | (~tile_hold & btv_q);
  assign out_ok        = (out_owners == 2'd0) | ((out_owners == 2'd1) & ~ob_full);
  assign start_ok      = slot_full[run_slot] & tile_ok & out_ok;
  assign start         = ~kphase & ~run & start_ok;

  // --------------------------------------------------------------------------
  // Key issue: K-low address on an even edge, K-high on the next one
  // --------------------------------------------------------------------------
  assign issue     = ~kphase & (run | start);
  assign iss_key   = start ? 8'd0 : kcount;
  assign iss_nkm1  = start ? slot_nkm1[run_slot] : cur_nkm1;
  assign iss_slot  = start ? run_slot : cur_slot;
  assign iss_qin   = start ? run_qin : cur_qin;
  assign iss_tlast = start ? last_of_tile : cur_tlast;
  assign iss_last  = (iss_key == iss_nkm1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run       <= 1'b0;
      kphase    <= 1'b0;
      kcount    <= 8'd0;
      run_slot  <= 1'b0;
      cur_slot  <= 1'b0;
      cur_nkm1  <= 8'd0;
      cur_qin   <= 4'd0;
      cur_tlast <= 1'b0;
    end else begin
      if (kphase) begin
        kphase <= 1'b0;
        if (kcount == cur_nkm1) begin
          run <= 1'b0;
        end else begin
          kcount <= kcount + 8'd1;
        end
      end else if (run) begin
        kphase <= 1'b1;
      end else if (start) begin
        run       <= 1'b1;
        kphase    <= 1'b1;
        kcount    <= 8'd0;
        run_slot  <= ~run_slot;
        cur_slot  <= run_slot;
        cur_nkm1  <= slot_nkm1[run_slot];
        cur_qin   <= run_qin;
        cur_tlast <= last_of_tile;
      end
    end
  end

  // Key address register (edge 0), read by K low on edge 1 and K high on 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kaddr <= 8'd0;
    end else if (issue) begin
      kaddr <= iss_key;
    end
  end

  // --------------------------------------------------------------------------
  // Key pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kp_valid <= 16'd0;
      kp_first <= 16'd0;
      kp_last  <= 12'd0;
      kp_slot  <= 12'd0;
      kp_klo   <= '0;
    end else begin
      kp_valid <= {kp_valid[14:0], issue};
      kp_first <= {kp_first[14:0], issue & start};
      kp_last  <= {kp_last[10:0], issue & iss_last};
      kp_slot  <= {kp_slot[10:0], iss_slot};
      kp_klo   <= {kp_klo[7:0], iss_key[3:0]};
    end
  end

  // --------------------------------------------------------------------------
  // SRAM reads: K low read on edge 1, K high on edge 2, V address loaded on
  // edge 11, V low read on edge 12, V high on edge 13
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vaddr <= 8'd0;
    end else if (kp_valid[10]) begin
      if (kp_first[10]) begin
        vaddr <= 8'd0;
      end else begin
        vaddr <= vaddr + 8'd1;
      end
    end
  end

  assign key_addr        = kaddr;
  assign key_low_read    = kp_valid[0];
  assign key_high_read   = kp_valid[1];
  assign value_addr      = vaddr;
  assign value_low_read  = kp_valid[11];
  assign value_high_read = kp_valid[12];

  assign rd_busy = run | kphase | (|kp_valid[12:0]);

  // --------------------------------------------------------------------------
  // Unit controls
  // --------------------------------------------------------------------------
  // Key word and query half registers: half A on edge 2, half B on edge 3
  assign kw_load  = kp_valid[1] | kp_valid[2];
  assign kw_high  = kp_valid[2];
  assign qop_load = kp_valid[1] | kp_valid[2];
  assign qop_high = kp_valid[2];
  assign qop_slot = kp_valid[2] ? kp_slot[2] : kp_slot[1];

  // Half sum of half A held on edge 6
  assign hs_hold = kp_valid[5];

  // Score scale on edge 7, bias scale on edge 8
  assign s_load  = kp_valid[6];
  assign s_scale = slot_s[kp_slot[6]];
  assign b_load  = kp_valid[7];
  assign b_scale = slot_b[kp_slot[7]];

  // Bias word register on edge 8 of a group's first key, byte select on 9
  assign bw_load  = kp_valid[7] & (kp_klo[7] == 4'd0);
  assign bsel_idx = kp_klo[8];

  // Running max on edge 11, weight and sum on edge 13
  assign mx_load  = kp_valid[10];
  assign mx_first = kp_first[10];
  assign l_load   = kp_valid[12];
  assign l_first  = kp_first[12];

  // Value word register on edges 13 and 14, accumulators on edges 15 and 16
  assign vw_load    = kp_valid[12] | kp_valid[13];
  assign vw_high    = kp_valid[13];
  assign acc_load_a = kp_valid[14];
  assign acc_load_b = kp_valid[15];
  assign acc_first  = kp_valid[15] ? kp_first[15] : kp_first[14];

  // --------------------------------------------------------------------------
  // Bias address line: address of a group's word loaded on edge 5 of the
  // group's first key; done pulse on the edge after the last address of the
  // last query of a tile
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bl_en   <= 6'd0;
      bl_addr <= '0;
      bl_done <= 6'd0;
    end else begin
      bl_en   <= {bl_en[4:0], issue & (iss_key[3:0] == 4'd0)};
      bl_addr <= {bl_addr[4:0], iss_qin, iss_key[7:4]};
      bl_done <= {bl_done[4:0], iss_tlast & (iss_key[7:4] == iss_nkm1[7:4])};
    end
  end

  assign done_d = bl_en[5] & bl_done[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= done_d;
    end
  end

  assign bias_rd_en     = bl_en[5];
  assign bias_rd_addr   = bl_addr[5];
  assign bias_tile_done = done_q;

  // --------------------------------------------------------------------------
  // Bias tile hold
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      btv_q      <= 1'b0;
      tile_hold  <= 1'b0;
      done_count <= 3'd0;
    end else begin
      btv_q <= bias_tile_valid;
      if (done_d) begin
        done_count <= 3'd4;
      end else if (done_count != 3'd0) begin
        done_count <= done_count - 3'd1;
      end
      if (start & last_of_tile) begin
        tile_hold <= 1'b1;
      end else if (done_count == 3'd1) begin
        tile_hold <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result copies
  // --------------------------------------------------------------------------
  assign last_at12  = kp_valid[11] & kp_last[11];
  assign copy_now   = last_at12 & ~ob_full;
  assign copy_defer = last_at12 & ob_full;
  assign def_copy   = def_pend & ~ob_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpn        <= 5'd0;
      cpd        <= 5'd0;
      def_pend   <= 1'b0;
      def_slot   <= 1'b0;
      ob_full    <= 1'b0;
      out_owners <= 2'd0;
    end else begin
      cpn <= {cpn[3:0], copy_now};
      cpd <= {cpd[3:0], copy_defer};
      if (copy_defer) begin
        def_slot <= kp_slot[11];
      end
      if (cpd[4]) begin
        def_pend <= 1'b1;
      end else if (def_copy) begin
        def_pend <= 1'b0;
      end
      if (cp_m) begin
        ob_full <= 1'b1;
      end else if (out_release) begin
        ob_full <= 1'b0;
      end
      out_owners <= out_owners + {1'b0, start} - {1'b0, cp_m};
    end
  end

  // cpn bit k-12 is set in the cycle after edge k of the last key
  assign cp_m    = copy_now | def_copy;
  assign cp_l    = cpn[1] | def_copy;
  assign cp_a    = cpn[3] | def_copy;
  assign cp_b    = cpn[4] | def_copy;
  assign cp_slot = def_pend ? def_slot : kp_slot[11];

  assign slot_free     = cp_m;
  assign slot_free_idx = cp_slot;

  // --------------------------------------------------------------------------
  // Activity, head_busy and clock gate enables (with a few cycles of drain)
  // --------------------------------------------------------------------------
  assign busy = row_busy | run | kphase | (|kp_valid) | (|cpn) | (|cpd) | (|bl_en) | done_q
              | (out_owners != 2'd0) | ob_full | def_pend | out_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain        <= 2'd0;
      busy_q       <= 1'b0;
      en_score_q   <= 1'b0;
      en_softmax_q <= 1'b0;
      en_value_q   <= 1'b0;
      en_out_q     <= 1'b0;
    end else begin
      if (busy) begin
        drain <= 2'd3;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
      end
      busy_q       <= busy;
      en_score_q   <= busy | (drain != 2'd0);
      en_softmax_q <= busy | (drain != 2'd0);
      en_value_q   <= busy | (drain != 2'd0);
      en_out_q     <= busy | (drain != 2'd0);
    end
  end

  assign head_busy  = busy_q;
  assign en_score   = en_score_q;
  assign en_softmax = en_softmax_q;
  assign en_value   = en_value_q;
  assign en_out     = en_out_q;

  // --------------------------------------------------------------------------
  // Bias lead: the word taken on edge 8 of a group's first key is the one
  // addressed on edge 5 for that key's query and group, and the byte
  // selected on edge 9 is that key's own (specification, Section 2.4).
  // These registers feed only the assertions and are removed by synthesis.
  // The assertions wait for the partition's own reset, because a
  // gate-level start leaves the top's reset register at a random value.
  // --------------------------------------------------------------------------
  logic [1:0]      lead_en;
  logic [1:0][7:0] lead_addr;
  logic [7:0][7:0] lead_key;
  logic            reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    lead_en   <= {lead_en[0], bias_rd_en};
    lead_addr <= {lead_addr[0], bias_rd_addr};
    lead_key  <= {lead_key[6:0], iss_qin, iss_key[7:4]};
  end

  bias_word_of_key: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    bw_load |-> (lead_en[1] && (lead_addr[1] == lead_key[7])));

  bias_byte_of_key: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    kp_valid[8] |-> (bsel_idx == kp_klo[8]) && (kp_klo[8] == $past(kp_klo[7])));

  // --------------------------------------------------------------------------
  // Busy term: every edge that loads a register on a gated branch finds that
  // branch's gate open, and head_busy follows every row in progress and
  // every result still to send (interface specification, Section 8)
  // --------------------------------------------------------------------------
  score_gate_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (|kp_valid[9:1]) |-> en_score);

  softmax_gate_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (|kp_valid[12:10]) |-> en_softmax);

  value_gate_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (|kp_valid[15:12]) |-> en_value);

  out_gate_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (cp_m || cp_l || cp_a || cp_b || out_active) |-> en_out);

  busy_of_work: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (row_busy || rd_busy || (out_owners != 2'd0) || ob_full || def_pend || out_active)
    |=> head_busy);

endmodule
