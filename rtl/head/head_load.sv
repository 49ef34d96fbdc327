// ============================================================================
// head_load.sv
// Load beat intake: row header, key and value writes, query and gate slots
// ============================================================================

// A beat that transfers on the load port is taken into the input register
// (ld_*) and acted on in the next cycle, which always completes in that one
// cycle: a header sets the row parameters, a key or value beat writes the
// low and high SRAM of its kind at the key counter, a query beat fills the
// next free slot and a gate beat completes it.
//
// load_ready is a flop. It rests low while the port is idle, and rises on
// the edge after load_valid, so that the input register's clock gate can
// follow it. Its value for the next cycle is set from the kind of the next
// beat, which a port-side tracker predicts from the beats that have
// transferred, including one transferring in this cycle:
//   - a header can always be taken, since every slot carries its own row
//     parameters;
//   - a key or value beat needs the key and value SRAMs free: no query
//     waiting in a slot and no SRAM read of a running query still to come
//     (Interface specification, Section 2.3);
//   - a gate beat completes the slot of the query beat before it, so it can
//     always be taken;
//   - a query beat needs a free slot.
module head_load (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // Load port
  input  logic              load_valid,
  input  logic [2:0]        load_kind,
  input  logic [255:0]      load_data,
  output logic              load_ready,
  // Key and value SRAM writes
  output logic              wr_key,
  output logic              wr_value,
  output logic [7:0]        wr_addr,
  output logic [255:0]      wr_data,
  // Query slots
  output logic [1:0][255:0] slot_q,
  output logic [1:0][255:0] slot_g,
  output logic [1:0][7:0]   slot_nkm1,
  output logic [1:0]        slot_mode,
  output logic [1:0][15:0]  slot_s,
  output logic [1:0][7:0]   slot_b,
  output logic [1:0]        slot_ge,
  output logic [1:0][15:0]  slot_qidx,
  output logic [1:0]        slot_lastrow,
  output logic [1:0]        slot_full,
  input  logic              slot_free,
  input  logic              slot_free_idx,
  // Read activity of the running queries
  input  logic              rd_busy,
  // A row is being loaded or a query waits in a slot
  output logic              row_busy
);

  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_KEY    = 3'd1;
  localparam logic [2:0] KIND_VALUE  = 3'd2;
  localparam logic [2:0] KIND_QUERY  = 3'd3;
  localparam logic [2:0] KIND_GATE   = 3'd4;

  localparam logic [1:0] PH_HEADER = 2'd0;
  localparam logic [1:0] PH_KV     = 2'd1;
  localparam logic [1:0] PH_QG     = 2'd2;

  // Input register
  logic         ld_valid;
  logic [2:0]   ld_kind;
  logic [255:0] ld_data;

  // Row parameters of the latest header
  logic [7:0]   row_nkm1;
  logic [15:0]  row_nqm1;
  logic         row_mode;
  logic [15:0]  row_s;
  logic [7:0]   row_b;
  logic         row_ge;

  // Beat counts of the row
  logic [1:0]   phase;
  logic [1:0]   phase_next;
  logic [7:0]   key_count;
  logic [15:0]  query_count;

  // Slot states: busy from the query beat until the slot is freed, full
  // from the gate beat until the slot is freed
  logic [1:0]   slot_busy;
  logic [1:0]   slot_busy_next;
  logic [1:0]   slot_full_next;
  logic         fill_slot;
  logic         gate_slot;

  logic         is_header;
  logic         is_key;
  logic         is_value;
  logic         is_query;
  logic         is_gate;
  logic         last_key;
  logic         last_query;
  logic         sram_free;
  logic         slot_avail;
  logic         ready_next;
  logic         ready_q;
  logic [1:0]   wake_count;
  logic         awake;
  logic         clk_input;

  // Port-side tracker of the next beat's kind
  logic         port_xfer;
  logic [1:0]   port_phase;
  logic [1:0]   port_phase_next;
  logic         port_gate;
  logic         port_gate_next;
  logic [7:0]   port_key;
  logic [7:0]   port_key_next;
  logic [15:0]  port_query;
  logic [15:0]  port_query_next;
  logic [7:0]   port_nkm1;
  logic [7:0]   port_nkm1_next;
  logic [15:0]  port_nqm1;
  logic [15:0]  port_nqm1_next;

  // --------------------------------------------------------------------------
  // Input register: data and kind taken in every cycle that ready is high,
  // the valid bit only for a transfer
  // --------------------------------------------------------------------------
  tae_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    ld_kind <= load_kind;
    ld_data <= load_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= load_valid & ready_q;
    end
  end

  assign is_header = ld_valid & (ld_kind == KIND_HEADER);
  assign is_key    = ld_valid & (ld_kind == KIND_KEY);
  assign is_value  = ld_valid & (ld_kind == KIND_VALUE);
  assign is_query  = ld_valid & (ld_kind == KIND_QUERY);
  assign is_gate   = ld_valid & (ld_kind == KIND_GATE);

  assign last_key   = (key_count == row_nkm1);
  assign last_query = (query_count == row_nqm1);

  // --------------------------------------------------------------------------
  // Row header
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_nkm1 <= 8'd0;
      row_nqm1 <= 16'd0;
      row_mode <= 1'b0;
      row_s    <= 16'd0;
      row_b    <= 8'd0;
      row_ge   <= 1'b0;
    end else if (is_header) begin
      row_mode <= ld_data[0];
      row_nkm1 <= ld_data[15:8];
      row_nqm1 <= ld_data[31:16];
      row_s    <= ld_data[47:32];
      row_b    <= ld_data[55:48];
      row_ge   <= ld_data[56];
    end
  end

  // --------------------------------------------------------------------------
  // Beat counts and phase of the row
  // --------------------------------------------------------------------------
  always_comb begin
    phase_next = phase;
    if (is_header) begin
      phase_next = PH_KV;
    end else if (is_value && last_key) begin
      phase_next = PH_QG;
    end else if (is_gate && last_query) begin
      phase_next = PH_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= PH_HEADER;
      key_count   <= 8'd0;
      query_count <= 16'd0;
    end else begin
      phase <= phase_next;
      if (is_header) begin
        key_count   <= 8'd0;
        query_count <= 16'd0;
      end else begin
        if (is_value) begin
          key_count <= key_count + 8'd1;
        end
        if (is_gate) begin
          query_count <= query_count + 16'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Key and value writes: both SRAMs of the kind at the key counter; the key
  // beat and the value beat of a key share the counter, which advances on
  // the value beat
  // --------------------------------------------------------------------------
  assign wr_key   = is_key;
  assign wr_value = is_value;
  assign wr_addr  = key_count;
  assign wr_data  = ld_data;

  // --------------------------------------------------------------------------
  // Slot states. Queries fill the slots in turn and run in the same order,
  // so the slot after the last filled one is the one freed first.
  // --------------------------------------------------------------------------
  always_comb begin
    slot_busy_next = slot_busy;
    slot_full_next = slot_full;
    if (slot_free) begin
      slot_busy_next[slot_free_idx] = 1'b0;
      slot_full_next[slot_free_idx] = 1'b0;
    end
    if (is_query) begin
      slot_busy_next[fill_slot] = 1'b1;
    end
    if (is_gate) begin
      slot_full_next[gate_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      slot_full <= 2'b00;
      fill_slot <= 1'b0;
      gate_slot <= 1'b0;
    end else begin
      slot_busy <= slot_busy_next;
      slot_full <= slot_full_next;
      if (is_query) begin
        fill_slot <= ~fill_slot;
        gate_slot <= fill_slot;
      end
    end
  end

  head_qslot u_qslot (
    .clk          (clk),
    .scan_en      (scan_en),
    .q_write      (is_query),
    .g_write      (is_gate),
    .q_slot       (fill_slot),
    .g_slot       (gate_slot),
    .wdata        (ld_data),
    .tag_nkm1     (row_nkm1),
    .tag_mode     (row_mode),
    .tag_s        (row_s),
    .tag_b        (row_b),
    .tag_ge       (row_ge),
    .tag_qidx     (query_count),
    .tag_lastrow  (last_query),
    .slot_q       (slot_q),
    .slot_g       (slot_g),
    .slot_nkm1    (slot_nkm1),
    .slot_mode    (slot_mode),
    .slot_s       (slot_s),
    .slot_b       (slot_b),
    .slot_ge      (slot_ge),
    .slot_qidx    (slot_qidx),
    .slot_lastrow (slot_lastrow)
  );

  // --------------------------------------------------------------------------
  // load_ready for the next cycle
  // --------------------------------------------------------------------------
  assign sram_free  = ~slot_busy_next[0] & ~slot_busy_next[1] & ~rd_busy;
  assign slot_avail = ~slot_busy_next[0] | ~slot_busy_next[1];

  assign port_xfer = load_valid & ready_q;

  always_comb begin
    port_phase_next = port_phase;
    port_gate_next  = port_gate;
    port_key_next   = port_key;
    port_query_next = port_query;
    port_nkm1_next  = port_nkm1;
    port_nqm1_next  = port_nqm1;
    if (port_xfer) begin
      case (load_kind)
        KIND_HEADER: begin
          port_phase_next = PH_KV;
          port_gate_next  = 1'b0;
          port_key_next   = 8'd0;
          port_query_next = 16'd0;
          port_nkm1_next  = load_data[15:8];
          port_nqm1_next  = load_data[31:16];
        end
        KIND_VALUE: begin
          port_key_next = port_key + 8'd1;
          if (port_key == port_nkm1) begin
            port_phase_next = PH_QG;
          end
        end
        KIND_QUERY: begin
          port_gate_next = 1'b1;
        end
        KIND_GATE: begin
          port_gate_next  = 1'b0;
          port_query_next = port_query + 16'd1;
          if (port_query == port_nqm1) begin
            port_phase_next = PH_HEADER;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_phase <= PH_HEADER;
      port_gate  <= 1'b0;
      port_key   <= 8'd0;
      port_query <= 16'd0;
      port_nkm1  <= 8'd0;
      port_nqm1  <= 16'd0;
    end else begin
      port_phase <= port_phase_next;
      port_gate  <= port_gate_next;
      port_key   <= port_key_next;
      port_query <= port_query_next;
      port_nkm1  <= port_nkm1_next;
      port_nqm1  <= port_nqm1_next;
    end
  end

  // The port stays awake for three cycles after a valid beat, which covers
  // the gaps of a load pair that the top serves every other cycle.
  assign awake = load_valid | (wake_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= 2'd0;
    end else if (load_valid) begin
      wake_count <= 2'd3;
    end else if (wake_count != 2'd0) begin
      wake_count <= wake_count - 2'd1;
    end
  end

  always_comb begin
    case (port_phase_next)
      PH_KV:   ready_next = awake & sram_free;
      PH_QG:   ready_next = awake & (port_gate_next | slot_avail);
      default: ready_next = awake;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign load_ready = ready_q;

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  assign row_busy = ld_valid | (phase != PH_HEADER) | slot_busy[0] | slot_busy[1];

  // --------------------------------------------------------------------------
  // Wake: load_ready rests low once load_valid has been 0 for four cycles
  // (interface specification, Section 8). The check waits for the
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

  ready_rests_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (!load_valid && !$past(load_valid) && !$past(load_valid, 2) && !$past(load_valid, 3))
    |=> !load_ready);

endmodule
