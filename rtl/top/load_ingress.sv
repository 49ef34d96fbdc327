// ============================================================================
// load_ingress.sv
// Load stream slice, beat decode and fan-out to heads
// ============================================================================

module load_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [511:0]      s_load_tdata,
  input  logic [3:0]        s_load_tuser,
  input  logic              s_load_tlast,
  input  logic              s_load_tvalid,
  output logic              s_load_tready,

  input  logic              settings_valid,
  input  logic              gate_enable,
  input  logic [15:0]       score_scale,
  input  logic [7:0]        bias_scale,

  output logic [3:0]        load_valid,
  output logic [3:0][2:0]   load_kind,
  output logic [3:0][255:0] load_data,
  input  logic [3:0]        load_ready,

  output logic              row_push,
  output logic [15:0]       row_query_count_m1,
  input  logic              row_room,

  output logic              framing_error,
  input  logic              error_clear
);

  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_GATE   = 3'd4;

  // --------------------------------------------------------------------------
  // Port FIFO
  // --------------------------------------------------------------------------

  logic [1:0][511:0] fifo_data;
  logic [1:0][2:0]   fifo_kind;
  logic [1:0]        fifo_pair;
  logic [1:0]        fifo_last;
  logic [1:0][24:0]  fifo_settings;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        fifo_count;
  logic              ready_q;
  logic              push;
  logic              pop;
  logic [2:0]        count_assumed;
  logic [1:0]        wake_count;
  logic              awake;
  logic [1:0]        clk_entry;

  assign s_load_tready = ready_q & reset_n;
  assign push          = s_load_tvalid & s_load_tready;

  // The free entry takes the port in every cycle that ready is high, and a
  // push only moves the pointer. No port input reaches a clock gate, so
  // each entry's gate opens with ready alone. Settings are stored with
  // every beat as it transfers, because a header that waits in the FIFO
  // must not pick up a later ring write.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    tae_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (ready_q & (write_pointer == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (clk_entry[entry])
    );

    always_ff @(posedge clk_entry[entry]) begin
      fifo_data[entry]     <= s_load_tdata;
      fifo_kind[entry]     <= s_load_tuser[2:0];
      fifo_pair[entry]     <= s_load_tuser[3];
      fifo_last[entry]     <= s_load_tlast;
      fifo_settings[entry] <= {gate_enable, bias_scale, score_scale};
    end
  end

  // Ready rests low while the stream is idle, and rises on the edge after
  // tvalid. It stays up for three cycles after a valid beat, so a source
  // that pauses briefly loses no cycle.
  assign awake = s_load_tvalid | (wake_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= 2'd0;
    end else if (s_load_tvalid) begin
      wake_count <= 2'd3;
    end else if (wake_count != 2'd0) begin
      wake_count <= wake_count - 2'd1;
    end
  end

  // Ready assumes a push whenever it is high. Two entries then give one beat
  // a cycle without tvalid in the count.
  assign count_assumed = {1'b0, fifo_count} + {2'b0, ready_q} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fifo_count    <= 2'd0;
      ready_q       <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      fifo_count    <= fifo_count + {1'b0, push} - {1'b0, pop};
      ready_q       <= settings_valid & awake & (count_assumed <= 3'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Beat decode and dispatch
  // --------------------------------------------------------------------------

  logic         head_valid;
  logic [511:0] head_data;
  logic [24:0]  head_settings;
  logic [2:0]   head_kind;
  logic         head_pair;
  logic         head_last;
  logic         head_is_header;
  logic         head_is_reserved;
  logic [1:0]   pair_free;
  logic [1:0]   load_pair;
  logic         dispatch_ok;
  logic [255:0] header_word;
  logic [511:0] forward_data;
  logic [3:0]   pending;

  assign head_valid       = fifo_count != 2'd0;
  assign head_data        = fifo_data[read_pointer];
  assign head_kind        = fifo_kind[read_pointer];
  assign head_pair        = fifo_pair[read_pointer];
  assign head_last        = fifo_last[read_pointer];
  assign head_settings    = fifo_settings[read_pointer];
  assign head_is_header   = head_kind == KIND_HEADER;
  assign head_is_reserved = head_kind > KIND_GATE;

  assign pair_free[0] = ~pending[0] & ~pending[1];
  assign pair_free[1] = ~pending[2] & ~pending[3];

  // Header to all heads, reserved kinds dropped
  always_comb begin
    if (head_is_header) begin
      dispatch_ok = pair_free[0] & pair_free[1] & row_room;
    end else if (head_is_reserved) begin
      dispatch_ok = 1'b1;
    end else begin
      dispatch_ok = pair_free[head_pair];
    end
  end

  assign pop          = head_valid & dispatch_ok;
  assign load_pair[0] = pop & (head_is_header | (~head_is_reserved & ~head_pair));
  assign load_pair[1] = pop & (head_is_header | (~head_is_reserved & head_pair));

  // Partition header, other bits zero
  assign header_word  = {199'd0, head_settings, head_data[31:8], 7'd0, head_data[0]};
  assign forward_data = head_is_header ? {header_word, header_word} : head_data;

  // --------------------------------------------------------------------------
  // Pair registers and head handshakes
  // --------------------------------------------------------------------------

  logic [1:0][511:0] pair_data;
  logic [1:0][2:0]   pair_kind;
  logic [1:0]        clk_pair;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    tae_clock_gate u_cg_pair (
      .clk         (clk),
      .enable      (load_pair[pair]),
      .test_enable (scan_en),
      .gated_clk   (clk_pair[pair])
    );

    always_ff @(posedge clk_pair[pair]) begin
      pair_data[pair] <= forward_data;
      pair_kind[pair] <= head_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
    end else begin
      for (int head = 0; head < 4; head++) begin
        pending[head] <= load_pair[head / 2] | (pending[head] & ~load_ready[head]);
      end
    end
  end

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      load_valid[head] = pending[head];
      load_kind[head]  = pair_kind[head / 2];
      load_data[head]  = pair_data[head / 2][256 * (head % 2) +: 256];
    end
  end

  // --------------------------------------------------------------------------
  // Row queue entry for the result merge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_push <= 1'b0;
    end else begin
      row_push <= pop & head_is_header;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & head_is_header) begin
      row_query_count_m1 <= head_data[31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Framing check
  // --------------------------------------------------------------------------

  // One cycle behind the dispatch, off the FIFO read path
  logic        check_valid;
  logic        check_header;
  logic        check_reserved;
  logic        check_last;
  logic [23:0] check_counts;
  logic [18:0] beats_left;
  logic [16:0] row_length;
  logic        beat_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      check_header   <= head_is_header;
      check_reserved <= head_is_reserved;
      check_last     <= head_last;
      check_counts   <= head_data[31:8];
    end
  end

  // Beats after the header: four per key and four per query
  assign row_length = {9'd0, check_counts[7:0]} + {1'b0, check_counts[23:8]} + 17'd2;

  always_comb begin
    if (check_header) begin
      beat_error = (beats_left != 19'd0) | check_last;
    end else begin
      beat_error = (beats_left == 19'd0) | check_reserved | (check_last != (beats_left == 19'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left    <= 19'd0;
      framing_error <= 1'b0;
    end else begin
      if (check_valid) begin
        if (check_header) begin
          beats_left <= {row_length, 2'b00};
        end else if (beats_left != 19'd0) begin
          beats_left <= beats_left - 19'd1;
        end
      end
      // A clear takes the bit as it was; an error on the same edge stays.
      framing_error <= (framing_error & ~error_clear) | (check_valid & beat_error);
    end
  end

endmodule
