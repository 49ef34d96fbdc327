// ============================================================================
// bias_ingress.sv
// Bias stream slice, corner turn, write addressing, tile swap
// ============================================================================

module bias_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [127:0] s_bias_tdata,
  input  logic         s_bias_tuser,
  input  logic         s_bias_tlast,
  input  logic         s_bias_tvalid,
  output logic         s_bias_tready,

  input  logic         settings_valid,

  output logic         write_enable,
  output logic [1:0]   write_head,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         read_select,

  output logic [3:0]   bias_tile_valid,
  input  logic [3:0]   bias_tile_done,

  output logic         framing_error,
  input  logic         error_clear
);

  localparam logic [1:0] TURN_IDLE  = 2'd0;
  localparam logic [1:0] TURN_PAD   = 2'd1;
  localparam logic [1:0] TURN_DRAIN = 2'd2;

  // --------------------------------------------------------------------------
  // Port FIFO
  // --------------------------------------------------------------------------

  logic [1:0][127:0] fifo_data;
  logic [1:0]        fifo_header;
  logic [1:0]        fifo_last;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        fifo_count;
  logic              ready_q;
  logic              push;
  logic              pop;
  logic [2:0]        count_assumed;
  logic [1:0]        turn_state;
  logic [1:0]        turn_state_next;

  assign s_bias_tready = ready_q & reset_n;
  assign push          = s_bias_tvalid & s_bias_tready;

  // The free entry takes the port whenever ready is high. A push only moves
  // the pointer. Each entry sits behind a gate that opens on those cycles,
  // whose enable comes from registers only.
  logic [1:0] entry_clk;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    tae_clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (ready_q & (write_pointer == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      fifo_data[entry]   <= s_bias_tdata;
      fifo_header[entry] <= s_bias_tuser;
      fifo_last[entry]   <= s_bias_tlast;
    end
  end

  assign count_assumed = {1'b0, fifo_count} + {2'b0, ready_q} - {2'b0, pop};

  // Ready stays low while the corner-turn buffer pads or writes its words.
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
      ready_q       <= settings_valid & (count_assumed <= 3'd1) & (turn_state_next == TURN_IDLE);
    end
  end

  // --------------------------------------------------------------------------
  // Row and tile position
  // --------------------------------------------------------------------------

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_header;
  logic         head_last;

  logic         row_active;
  logic         mode;
  logic [7:0]   key_count_m1;
  logic [15:0]  query_count_m1;
  logic [11:0]  tile_index;
  logic [1:0]   head_index;
  logic [3:0]   query_index;
  logic [3:0]   group_index;
  logic [7:0]   key_index;

  logic         last_tile;
  logic [3:0]   last_query;
  logic         header_one_tile;
  logic         next_tile_last;
  logic         group_end;
  logic         query_end;
  logic         key_end;
  logic         head_end;
  logic         tile_end;
  logic         row_end;

  logic         tile_wait;
  logic [3:0]   drain_query;
  logic         draining;
  logic         turn_free;
  logic         data_ok;
  logic         pop_header;
  logic         pop_data;
  logic         pop_write;
  logic         pop_shift;
  logic         beat_error;

  logic         d_valid;
  logic         d_write;
  logic         d_shift;
  logic [1:0]   d_head;
  logic [7:0]   d_address;
  logic [3:0]   d_group;
  logic [4:0]   d_fill;
  logic         d_group_last;
  logic         d_tile_last;
  logic [127:0] d_data;

  assign head_valid  = fifo_count != 2'd0;
  assign head_data   = fifo_data[read_pointer];
  assign head_header = fifo_header[read_pointer];
  assign head_last   = fifo_last[read_pointer];

  assign group_end  = group_index == key_count_m1[7:4];
  assign query_end  = query_index == last_query;
  assign key_end    = key_index == key_count_m1;
  assign head_end   = head_index == 2'd3;
  assign tile_end   = head_end & (mode ? key_end : (query_end & group_end));
  assign row_end    = tile_end & last_tile;

  assign draining = turn_state == TURN_DRAIN;

  // The next key may enter once the last word of a group is being written.
  assign turn_free = ((turn_state == TURN_IDLE) | (draining & (drain_query == 4'd15))) & ~(d_valid & d_group_last);

  // Headers pass at any point. Tile beats wait for the swap.
  assign data_ok    = ~row_active | (~tile_wait & turn_free);
  assign pop        = head_valid & (head_header | data_ok);
  assign pop_header = pop & head_header;
  assign pop_data   = pop & ~head_header & row_active;
  assign pop_write  = pop_data & ~mode;
  assign pop_shift  = pop_data & mode;

  always_comb begin
    if (head_header) begin
      beat_error = row_active | head_last;
    end else begin
      beat_error = ~row_active | (head_last != row_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active    <= 1'b0;
      tile_index    <= 12'd0;
      head_index    <= 2'd0;
      query_index   <= 4'd0;
      group_index   <= 4'd0;
      key_index     <= 8'd0;
      framing_error <= 1'b0;
    end else begin
      // A clear takes the bit as it was; an error on the same edge stays.
      framing_error <= (framing_error & ~error_clear) | (pop & beat_error);

      if (pop_header) begin
        row_active  <= 1'b1;
        tile_index  <= 12'd0;
        head_index  <= 2'd0;
        query_index <= 4'd0;
        group_index <= 4'd0;
        key_index   <= 8'd0;
      end else if (pop_data) begin
        // Starting node by key group, query and head, ending node by key
        // and head
        if (!mode) begin
          group_index <= group_end ? 4'd0 : group_index + 4'd1;
          if (group_end) begin
            query_index <= query_end ? 4'd0 : query_index + 4'd1;
          end
          if (group_end & query_end) begin
            head_index <= head_index + 2'd1;
          end
        end else begin
          key_index <= key_end ? 8'd0 : key_index + 8'd1;
          if (key_end) begin
            head_index <= head_index + 2'd1;
          end
        end

        if (tile_end) begin
          tile_index <= tile_index + 12'd1;
          row_active <= ~last_tile;
        end
      end
    end
  end

  // Last tile flags, off the pop path
  assign header_one_tile = head_data[31:20] == 12'd0;
  assign next_tile_last  = (tile_index + 12'd1) == query_count_m1[15:4];

  always_ff @(posedge clk) begin
    if (pop_header) begin
      mode           <= head_data[0];
      key_count_m1   <= head_data[15:8];
      query_count_m1 <= head_data[31:16];
      last_tile      <= header_one_tile;
      last_query     <= header_one_tile ? head_data[19:16] : 4'd15;
    end else if (pop_data & tile_end) begin
      last_tile      <= next_tile_last;
      last_query     <= next_tile_last ? query_count_m1[3:0] : 4'd15;
    end
  end

  // --------------------------------------------------------------------------
  // Decoded beat
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= pop_data;
    end
  end

  // The decoded beat loads only with a data beat and is used only behind
  // d_valid, so it sits behind a gate that opens with pop_data.
  logic beat_clk;

  tae_clock_gate u_beat_clock_gate (
    .clk         (clk),
    .enable      (pop_data),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    d_write      <= ~mode;
    d_shift      <= mode;
    d_head       <= head_index;
    d_address    <= {query_index, group_index};
    d_group      <= key_index[7:4];
    d_fill       <= {1'b0, key_index[3:0]} + 5'd1;
    d_group_last <= mode & ((key_index[3:0] == 4'd15) | key_end);
    d_tile_last  <= tile_end;
    d_data       <= head_data;
  end

  // --------------------------------------------------------------------------
  // Corner-turn buffer
  // --------------------------------------------------------------------------

  logic [15:0][15:0][7:0] turn_buffer;
  logic [15:0][7:0]       turn_column;
  logic [127:0]           turn_row;
  logic                   turn_clock_enable;
  logic                   turn_clk;
  logic [3:0]             pad_left;
  logic [1:0]             drain_head;
  logic [3:0]             drain_group;
  logic                   drain_tile_last;
  logic                   group_closes;

  assign group_closes = (turn_state == TURN_IDLE) & d_valid & d_shift & d_group_last;

  always_comb begin
    turn_state_next = turn_state;
    case (turn_state)
      TURN_IDLE: begin
        if (group_closes) begin
          turn_state_next = (d_fill == 5'd16) ? TURN_DRAIN : TURN_PAD;
        end
      end
      TURN_PAD: begin
        if (pad_left == 4'd1) begin
          turn_state_next = TURN_DRAIN;
        end
      end
      TURN_DRAIN: begin
        if (drain_query == 4'd15) begin
          turn_state_next = TURN_IDLE;
        end
      end
      default: begin
        turn_state_next = TURN_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_state  <= TURN_IDLE;
      drain_query <= 4'd0;
    end else begin
      turn_state <= turn_state_next;
      if (turn_state == TURN_DRAIN) begin
        drain_query <= drain_query + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (turn_state == TURN_PAD) begin
      pad_left <= pad_left - 4'd1;
    end else if (group_closes) begin
      pad_left <= 4'd0 - d_fill[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (group_closes) begin
      drain_head      <= d_head;
      drain_group     <= d_group;
      drain_tile_last <= d_tile_last;
    end
  end

  // Keys enter at slot 15 and move down. A short group is padded with zero
  // columns, which leaves key 16 * group + i in slot i.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_clock_enable <= 1'b0;
    end else begin
      turn_clock_enable <= pop_shift | (turn_state_next == TURN_PAD);
    end
  end

  tae_clock_gate u_turn_clock_gate (
    .clk         (clk),
    .enable      (turn_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  always_comb begin
    for (int query = 0; query < 16; query++) begin
      turn_column[query] = d_data[8 * query +: 8] & {8{d_valid}};
    end
  end

  always_ff @(posedge turn_clk) begin
    for (int query = 0; query < 16; query++) begin
      for (int slot = 0; slot < 15; slot++) begin
        turn_buffer[query][slot] <= turn_buffer[query][slot + 1];
      end
      turn_buffer[query][15] <= turn_column[query];
    end
  end

  assign turn_row = turn_buffer[drain_query];

  // --------------------------------------------------------------------------
  // SRAM write registers
  // --------------------------------------------------------------------------

  logic write_clock_enable;
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable       <= 1'b0;
      write_clock_enable <= 1'b0;
    end else begin
      write_enable       <= (d_valid & d_write) | draining;
      write_clock_enable <= pop_write | (turn_state_next == TURN_DRAIN);
    end
  end

  tae_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // These load on the same edges as write_enable.
  always_ff @(posedge write_clk) begin
    write_head    <= draining ? drain_head : d_head;
    write_address <= draining ? {drain_query, drain_group} : d_address;
    write_data    <= draining ? turn_row : d_data;
  end

  // --------------------------------------------------------------------------
  // Tile buffers and swap
  // --------------------------------------------------------------------------

  logic       fill_complete;
  logic       last_write;
  logic       read_holds;
  logic [3:0] released;
  logic [3:0] released_next;
  logic       swap;

  assign last_write = (d_valid & d_write & d_tile_last) | (draining & (drain_query == 4'd15) & drain_tile_last);
  assign swap       = fill_complete & (~read_holds | (&released));

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      released_next[head] = ~swap & (released[head] | bias_tile_done[head]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_wait       <= 1'b0;
      fill_complete   <= 1'b0;
      read_select     <= 1'b0;
      read_holds      <= 1'b0;
      released        <= 4'd0;
      bias_tile_valid <= 4'd0;
    end else begin
      tile_wait       <= (tile_wait | (pop_data & tile_end)) & ~swap;
      fill_complete   <= (fill_complete | last_write) & ~swap;
      read_select     <= read_select ^ swap;
      read_holds      <= read_holds | swap;
      released        <= released_next;
      bias_tile_valid <= {4{read_holds | swap}} & ~released_next;
    end
  end

endmodule
