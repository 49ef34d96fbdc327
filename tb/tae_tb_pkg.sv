// ============================================================================
// tae_tb_pkg.sv
// Row descriptors and stimulus data of the testbench
// ============================================================================

`timescale 1ns/1ps

package tae_tb_pkg;

  localparam int HEADS         = 4;
  localparam int CHANNELS      = 32;
  localparam int TILE_QUERIES  = 16;
  localparam int MAX_KEYS      = 256;
  localparam int MAX_QUERIES   = 256;

  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_KEY    = 3'd1;
  localparam logic [2:0] KIND_VALUE  = 3'd2;
  localparam logic [2:0] KIND_QUERY  = 3'd3;
  localparam logic [2:0] KIND_GATE   = 3'd4;

  localparam int PATTERN_RANDOM  = 0;
  localparam int PATTERN_EXTREME = 1;

  // ==========================================================================
  // Row descriptor
  // ==========================================================================

  typedef struct packed {
    logic [31:0] seed;
    logic        mode;
    logic [15:0] key_count;
    logic [16:0] query_count;
    logic [1:0]  pattern;
    logic        bad_load_tlast;
    logic        bad_bias_tlast;
    logic        reserved_after;
  } row_t;

  function automatic row_t make_row(int unsigned seed, bit mode, int key_count, int query_count,
                                    int pattern = PATTERN_RANDOM);
    row_t row;
    row = '0;
    row.seed        = seed;
    row.mode        = mode;
    row.key_count   = 16'(key_count);
    row.query_count = 17'(query_count);
    row.pattern     = 2'(pattern);
    return row;
  endfunction

  // ==========================================================================
  // Hashing
  // ==========================================================================

  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash4(int unsigned seed, int unsigned a, int unsigned b,
                                        int unsigned c);
    return mix32(seed ^ mix32(a ^ mix32(b ^ mix32(c + 32'h9e3779b9))));
  endfunction

  // xorshift32; a zero state is moved off zero
  function automatic int unsigned next_random(ref int unsigned state);
    if (state == 0)
      state = 32'h2545f491;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // ==========================================================================
  // Stimulus data
  // ==========================================================================

  function automatic byte element(row_t row, int kind, int head, int index, int channel);
    int unsigned draw;
    byte extremes [8];
    extremes = '{-128, -127, -1, 0, 1, 126, 127, 0};
    draw = hash4(row.seed, 32'(kind) << 24 | 32'(head) << 16, 32'(index), 32'(channel));
    if (int'(row.pattern) == PATTERN_EXTREME && draw[31:30] != 2'b00)
      return extremes[draw[10:8]];
    return byte'(draw[7:0]);
  endfunction

  function automatic byte bias_element(row_t row, int head, int query, int key);
    return element(row, 5, head, query, key);
  endfunction

  // Unused lanes and ignored fields carry junk to show that they are never read
  function automatic byte junk_byte(row_t row, int a, int b, int c);
    return byte'(hash4(row.seed ^ 32'h5bd1e995, 32'(a), 32'(b), 32'(c)));
  endfunction

  function automatic logic [31:0] header_word(row_t row);
    logic [31:0] word;
    word        = hash4(row.seed, 32'h0bad_0000, 0, 0);
    word[0]     = row.mode;
    word[15:8]  = 8'(row.key_count - 1);
    word[31:16] = 16'(row.query_count - 1);
    return word;
  endfunction

endpackage
