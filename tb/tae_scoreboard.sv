// ============================================================================
// tae_scoreboard.sv
// Stream monitors and bit-exact result checker
// ============================================================================

`timescale 1ns/1ps

module tae_scoreboard
  import tae_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         armed,
  input logic [24:0]  settings,

  input logic [511:0] s_load_tdata,
  input logic [3:0]   s_load_tuser,
  input logic         s_load_tlast,
  input logic         s_load_tvalid,
  input logic         s_load_tready,

  input logic [127:0] s_bias_tdata,
  input logic         s_bias_tuser,
  input logic         s_bias_tlast,
  input logic         s_bias_tvalid,
  input logic         s_bias_tready,

  input logic [127:0] m_res_tdata,
  input logic [2:0]   m_res_tuser,
  input logic         m_res_tlast,
  input logic         m_res_tvalid,
  input logic         m_res_tready
);

  localparam int SLOTS = 4;

  // ==========================================================================
  // Row storage
  // ==========================================================================

  byte key_mem   [SLOTS * HEADS * MAX_KEYS * CHANNELS];
  byte value_mem [SLOTS * HEADS * MAX_KEYS * CHANNELS];
  byte query_mem [SLOTS * HEADS * MAX_QUERIES * CHANNELS];
  byte gate_mem  [SLOTS * HEADS * MAX_QUERIES * CHANNELS];
  byte bias_mem  [SLOTS * HEADS * MAX_QUERIES * MAX_KEYS];

  bit          slot_open       [SLOTS];
  int          slot_row        [SLOTS];
  bit          slot_has_load   [SLOTS];
  bit          slot_has_bias   [SLOTS];
  bit          slot_mode       [SLOTS];
  int          slot_keys       [SLOTS];
  int          slot_queries    [SLOTS];
  logic [24:0] slot_settings   [SLOTS];
  int          slot_loaded     [SLOTS];
  int          slot_tiles      [SLOTS];
  int          slot_load_code  [SLOTS];
  int          slot_bias_code  [SLOTS];

  function automatic int key_index(int slot, int head, int key);
    return ((slot * HEADS + head) * MAX_KEYS + key) * CHANNELS;
  endfunction

  function automatic int query_index(int slot, int head, int query);
    return ((slot * HEADS + head) * MAX_QUERIES + query) * CHANNELS;
  endfunction

  function automatic int bias_index(int slot, int head, int query, int key);
    return ((slot * HEADS + head) * MAX_QUERIES + query) * MAX_KEYS + key;
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================

  int      errors          = 0;
  int      rows_since_reset = 0;
  int      rows_checked    = 0;
  int      queries_checked = 0;
  int      beats_checked   = 0;
  int      load_beats      = 0;
  int      bias_beats      = 0;
  int      reserved_beats  = 0;
  int      open_rows       = 0;
  realtime last_result_ns  = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0.1f ns scoreboard: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  int exp_table  [256];
  int gate_table [256];

  initial begin
    real value;
    for (int fraction = 0; fraction < 256; fraction++)
      exp_table[fraction] = int'($floor($pow(2.0, 14.0 + fraction / 256.0) + 0.5));
    for (int gate = -128; gate < 128; gate++) begin
      value = $floor(32768.0 / (1.0 + $exp(-gate / 16.0)) + 0.5);
      gate_table[gate + 128] = (value > 32767.0) ? 32767 : int'(value);
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  function automatic int claim_slot(int row);
    int slot;
    slot = row % SLOTS;
    if (slot_open[slot] && slot_row[slot] != row) begin
      fail($sformatf("row %0d arrives while row %0d still holds its slot", row, slot_row[slot]));
      return slot;
    end
    if (!slot_open[slot]) begin
      slot_open[slot]     = 1;
      slot_row[slot]      = row;
      slot_has_load[slot] = 0;
      slot_has_bias[slot] = 0;
      slot_loaded[slot]   = 0;
      slot_tiles[slot]    = 0;
      open_rows++;
    end
    return slot;
  endfunction

  function automatic int header_code(logic [31:0] header);
    return int'({header[31:16], header[15:8], header[0]});
  endfunction

  function automatic void check_headers(int slot);
    if (slot_has_load[slot] && slot_has_bias[slot] && slot_load_code[slot] != slot_bias_code[slot])
      fail($sformatf("row %0d: bias header %h differs from load header %h", slot_row[slot],
                     slot_bias_code[slot], slot_load_code[slot]));
  endfunction

  // ==========================================================================
  // Load monitor
  // ==========================================================================

  int load_row      = 0;
  bit load_in_row   = 0;
  int load_position = 0;
  int load_total    = 0;
  int load_slot     = 0;

  task automatic take_load_beat();
    logic [2:0] kind;
    int         part;
    int         item;
    int         pair;
    logic [2:0] expected_kind;
    kind = s_load_tuser[2:0];
    load_beats++;

    if (kind > KIND_GATE) begin
      reserved_beats++;
      return;
    end

    if (!load_in_row) begin
      if (kind != KIND_HEADER) begin
        fail($sformatf("load beat of kind %0d where a header is due", kind));
        return;
      end
      load_slot = claim_slot(load_row);
      slot_load_code[load_slot] = header_code(s_load_tdata[31:0]);
      slot_mode[load_slot]     = s_load_tdata[0];
      slot_keys[load_slot]     = int'(s_load_tdata[15:8]) + 1;
      slot_queries[load_slot]  = int'(s_load_tdata[31:16]) + 1;
      slot_settings[load_slot] = settings;
      slot_has_load[load_slot] = 1;
      check_headers(load_slot);
      if (slot_queries[load_slot] > MAX_QUERIES)
        fail("the testbench keeps at most 256 queries of a row");
      load_in_row   = 1;
      load_position = 0;
      load_total    = 4 * (slot_keys[load_slot] + slot_queries[load_slot]);
      return;
    end

    part = load_position % 4;
    item = load_position / 4;
    pair = part % 2;
    if (load_position < 4 * slot_keys[load_slot])
      expected_kind = (part < 2) ? KIND_KEY : KIND_VALUE;
    else begin
      expected_kind = (part < 2) ? KIND_QUERY : KIND_GATE;
      item = item - slot_keys[load_slot];
    end
    if (kind != expected_kind || s_load_tuser[3] != pair[0])
      fail($sformatf("load beat %0d of row %0d has kind %0d pair %0d", load_position + 1,
                     load_row, kind, s_load_tuser[3]));

    for (int side = 0; side < 2; side++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        byte lane;
        int  head;
        lane = byte'(s_load_tdata[256 * side + 8 * channel +: 8]);
        head = 2 * pair + side;
        case (expected_kind)
          KIND_KEY:   key_mem[key_index(load_slot, head, item) + channel] = lane;
          KIND_VALUE: value_mem[key_index(load_slot, head, item) + channel] = lane;
          KIND_QUERY: query_mem[query_index(load_slot, head, item) + channel] = lane;
          default:    gate_mem[query_index(load_slot, head, item) + channel] = lane;
        endcase
      end
    if (expected_kind == KIND_GATE && pair == 1)
      slot_loaded[load_slot]++;

    load_position++;
    if (load_position == load_total) begin
      load_in_row = 0;
      load_row++;
    end
  endtask

  // ==========================================================================
  // Bias monitor
  // ==========================================================================

  int bias_row       = 0;
  bit bias_in_row    = 0;
  int bias_slot      = 0;
  int bias_tile      = 0;
  int bias_head      = 0;
  int bias_position  = 0;
  bit bias_mode      = 0;
  int bias_keys      = 0;
  int bias_queries   = 0;

  function automatic int tile_queries(int tile);
    return (bias_queries - TILE_QUERIES * tile < TILE_QUERIES) ?
           bias_queries - TILE_QUERIES * tile : TILE_QUERIES;
  endfunction

  function automatic int beats_per_head(int tile);
    return bias_mode ? bias_keys : tile_queries(tile) * ((bias_keys + 15) / 16);
  endfunction

  task automatic take_bias_beat();
    int groups;
    int query;
    int key;
    bias_beats++;

    if (!bias_in_row) begin
      if (!s_bias_tuser) begin
        fail("bias beat where a header is due");
        return;
      end
      bias_slot    = claim_slot(bias_row);
      bias_mode    = s_bias_tdata[0];
      bias_keys    = int'(s_bias_tdata[15:8]) + 1;
      bias_queries = int'(s_bias_tdata[31:16]) + 1;
      slot_bias_code[bias_slot] = header_code(s_bias_tdata[31:0]);
      slot_has_bias[bias_slot] = 1;
      check_headers(bias_slot);
      bias_in_row   = 1;
      bias_tile     = 0;
      bias_head     = 0;
      bias_position = 0;
      return;
    end
    if (s_bias_tuser)
      fail("bias header inside a row");

    groups = (bias_keys + 15) / 16;
    for (int lane = 0; lane < 16; lane++) begin
      if (bias_mode) begin
        query = TILE_QUERIES * bias_tile + lane;
        key   = bias_position;
      end else begin
        query = TILE_QUERIES * bias_tile + bias_position / groups;
        key   = 16 * (bias_position % groups) + lane;
      end
      if (query < bias_queries && key < bias_keys && query < MAX_QUERIES)
        bias_mem[bias_index(bias_slot, bias_head, query, key)] = byte'(s_bias_tdata[8 * lane +: 8]);
    end

    bias_position++;
    if (bias_position == beats_per_head(bias_tile)) begin
      bias_position = 0;
      bias_head++;
      if (bias_head == HEADS) begin
        bias_head = 0;
        slot_tiles[bias_slot]++;
        bias_tile++;
        if (TILE_QUERIES * bias_tile >= bias_queries) begin
          bias_in_row = 0;
          bias_row++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  int expect_y [CHANNELS];
  int expect_m;
  int expect_l;

  function automatic int saturate(int shift);
    return (shift > 31) ? 31 : shift;
  endfunction

  function automatic void reference(int slot, int query, int head);
    int     accumulator [CHANNELS];
    int     maximum;
    int     total;
    int     score_scale;
    int     bias_scale;
    bit     gate_enable;
    int     query_base;
    int     key_base;
    int     bias_base;
    longint reciprocal;
    longint normalized;

    score_scale = int'(slot_settings[slot][15:0]);
    bias_scale  = int'(slot_settings[slot][23:16]);
    gate_enable = slot_settings[slot][24];
    query_base  = query_index(slot, head, query);
    bias_base   = bias_index(slot, head, query, 0);
    maximum     = 0;
    total       = 0;

    for (int key = 0; key < slot_keys[slot]; key++) begin
      int score;
      int x;
      int integer_part;
      int new_max;
      int rise;
      int weight;
      score = 0;
      key_base = key_index(slot, head, key);
      for (int channel = 0; channel < CHANNELS; channel++)
        score += int'(query_mem[query_base + channel]) * int'(key_mem[key_base + channel]);
      x = int'((longint'(score) * longint'(score_scale)) >>> 16)
          + int'(bias_mem[bias_base + key]) * bias_scale;
      integer_part = x >>> 8;
      new_max = (key == 0 || integer_part > maximum) ? integer_part : maximum;
      rise    = (key == 0) ? 0 : new_max - maximum;
      weight  = exp_table[x & 255] >> saturate(new_max - integer_part);
      if (key == 0) begin
        total = weight;
        for (int channel = 0; channel < CHANNELS; channel++)
          accumulator[channel] = weight * int'(value_mem[key_base + channel]);
      end else begin
        total = (total >> saturate(rise)) + weight;
        for (int channel = 0; channel < CHANNELS; channel++)
          accumulator[channel] = (accumulator[channel] >>> saturate(rise))
                                 + weight * int'(value_mem[key_base + channel]);
      end
      maximum = new_max;
    end

    reciprocal = (longint'(1) << 40) / longint'(total);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      normalized = (longint'(accumulator[channel]) * reciprocal) >>> 32;
      if (normalized > 32767)
        normalized = 32767;
      if (normalized < -32768)
        normalized = -32768;
      if (gate_enable)
        normalized = (normalized * longint'(gate_table[int'(gate_mem[query_base + channel]) + 128]))
                     >>> 15;
      expect_y[channel] = int'(normalized);
    end
    expect_m = maximum;
    expect_l = total;
  endfunction

  // ==========================================================================
  // Result checker
  // ==========================================================================

  int           result_row   = 0;
  int           result_query = 0;
  int           result_head  = 0;
  int           result_beat  = 0;
  logic [127:0] expect_data;

  task automatic take_result_beat();
    int          slot;
    logic [2:0]  expect_user;
    slot = result_row % SLOTS;
    last_result_ns = $realtime;

    if (!slot_open[slot] || slot_row[slot] != result_row || !slot_has_load[slot]) begin
      fail($sformatf("result beat %h with no row sent", m_res_tdata));
      return;
    end

    if (result_beat == 0) begin
      if (slot_loaded[slot] <= result_query)
        fail($sformatf("row %0d query %0d: result before its query beats", result_row,
                       result_query));
      if (slot_tiles[slot] <= result_query / TILE_QUERIES)
        fail($sformatf("row %0d query %0d: result before its bias tile", result_row,
                       result_query));
      reference(slot, result_query, result_head);
    end

    if (result_beat < 4) begin
      for (int lane = 0; lane < 8; lane++)
        expect_data[16 * lane +: 16] = 16'(expect_y[8 * result_beat + lane]);
    end else begin
      expect_data        = '0;
      expect_data[15:0]  = 16'(expect_m);
      expect_data[39:16] = 24'(expect_l);
      expect_data[55:40] = 16'(result_query);
      expect_data[56]    = slot_mode[slot];
    end
    expect_user = {result_beat == 4, 2'(result_head)};

    if (m_res_tdata !== expect_data || m_res_tuser !== expect_user
        || m_res_tlast !== (result_beat == 4))
      fail($sformatf("row %0d query %0d head %0d beat %0d: got %h user %0d last %0d, expected %h user %0d last %0d",
                     result_row, result_query, result_head, result_beat, m_res_tdata,
                     m_res_tuser, m_res_tlast, expect_data, expect_user, result_beat == 4));
    beats_checked++;

    result_beat++;
    if (result_beat < 5)
      return;
    result_beat = 0;
    result_head++;
    if (result_head < HEADS)
      return;
    result_head = 0;
    queries_checked++;
    result_query++;
    if (result_query < slot_queries[slot])
      return;
    result_query = 0;
    slot_open[slot] = 0;
    open_rows--;
    rows_since_reset++;
    rows_checked++;
    result_row++;
  endtask

  // ==========================================================================
  // Edge sampling
  // ==========================================================================

  bit           reset_seen   = 0;
  bit           held_beat    = 0;
  logic [131:0] held_payload;

  always @(posedge clk) begin
    if (armed && !rst_n) begin
      if (s_load_tready !== 1'b0 || s_bias_tready !== 1'b0 || m_res_tvalid !== 1'b0)
        fail($sformatf("in core reset: s_load_tready %b s_bias_tready %b m_res_tvalid %b",
                       s_load_tready, s_bias_tready, m_res_tvalid));
    end

    if (armed && rst_n) begin
      if ($isunknown({s_load_tready, s_bias_tready, m_res_tvalid}))
        fail($sformatf("unknown handshake: s_load_tready %b s_bias_tready %b m_res_tvalid %b",
                       s_load_tready, s_bias_tready, m_res_tvalid));

      // A result beat that is offered stays unchanged until it transfers
      if (held_beat && !reset_seen
          && (m_res_tvalid !== 1'b1 || {m_res_tdata, m_res_tuser, m_res_tlast} !== held_payload))
        fail("result beat changed or withdrawn before it transferred");

      if (s_load_tvalid === 1'b1 && s_load_tready === 1'b1)
        take_load_beat();
      if (s_bias_tvalid === 1'b1 && s_bias_tready === 1'b1)
        take_bias_beat();
      if (m_res_tvalid === 1'b1 && m_res_tready === 1'b1)
        take_result_beat();

      held_beat    = (m_res_tvalid === 1'b1 && m_res_tready !== 1'b1);
      held_payload = {m_res_tdata, m_res_tuser, m_res_tlast};
      reset_seen   = 0;
    end
  end

  // A core reset clears every row in progress on both sides
  always @(negedge rst_n) begin
    reset_seen       = 1;
    held_beat        = 0;
    load_row         = 0;
    load_in_row      = 0;
    bias_row         = 0;
    bias_in_row      = 0;
    result_row       = 0;
    result_query     = 0;
    result_head      = 0;
    result_beat      = 0;
    rows_since_reset = 0;
    open_rows        = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      slot_open[slot] = 0;
  end

endmodule
