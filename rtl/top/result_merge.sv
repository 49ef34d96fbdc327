// ============================================================================
// result_merge.sv
// Result packets in head order, row counter
// ============================================================================

module result_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [3:0]        res_valid,
  input  logic [3:0][127:0] res_data,
  input  logic [3:0]        res_last,
  output logic [3:0]        res_ready,

  output logic [127:0]      m_res_tdata,
  output logic [2:0]        m_res_tuser,
  output logic              m_res_tlast,
  output logic              m_res_tvalid,
  input  logic              m_res_tready,

  input  logic              row_push,
  input  logic [15:0]       row_query_count_m1,
  output logic              row_room,

  output logic [15:0]       rows_completed,
  output logic              merge_busy
);

  // --------------------------------------------------------------------------
  // Head handshake
  // --------------------------------------------------------------------------

  logic [1:0]   current_head;
  logic [1:0]   current_head_next;
  logic         transfer;
  logic         capture_valid;
  logic [127:0] capture_data;
  logic         capture_last;
  logic [1:0]   capture_head;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic [1:0]   out_head;
  logic         next_valid;
  logic [127:0] next_data;
  logic         next_last;
  logic [1:0]   next_head;
  logic         out_valid_next;
  logic         next_valid_next;
  logic [3:0]   ready_next;
  logic [1:0]   occupancy;
  logic         out_free;
  logic         pop;

  // Only the current head's ready is ever high
  assign transfer          = |(res_ready & res_valid);
  assign current_head_next = current_head + {1'b0, capture_valid & capture_last};

  // Ready is a one-cycle pulse. It is raised only while the capture register
  // and the output slice have room for the beat that it may bring.
  assign occupancy = {1'b0, out_valid} + {1'b0, next_valid} + {1'b0, capture_valid};

  always_comb begin
    ready_next = 4'd0;
    if ((res_ready == 4'd0) & (occupancy <= 2'd1)) begin
      ready_next[current_head_next] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_head  <= 2'd0;
      res_ready     <= 4'd0;
      capture_valid <= 1'b0;
    end else begin
      current_head  <= current_head_next;
      res_ready     <= ready_next;
      capture_valid <= transfer;
    end
  end

  // --------------------------------------------------------------------------
  // Output slice
  // --------------------------------------------------------------------------

  assign pop      = out_valid & m_res_tready;
  assign out_free = ~out_valid | pop;

  always_comb begin
    if (out_free) begin
      out_valid_next  = next_valid | capture_valid;
      next_valid_next = next_valid & capture_valid;
    end else begin
      out_valid_next  = 1'b1;
      next_valid_next = next_valid | capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      next_valid <= next_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Gated data registers
  // --------------------------------------------------------------------------

  // The gate opens on the cycles in which one of its registers may load: a
  // transfer, a captured beat, or a beat waiting in the next slot.
  logic merge_clock_enable;
  logic merge_clk;

  assign merge_clock_enable = transfer | capture_valid | next_valid;

  tae_clock_gate u_merge_clock_gate (
    .clk         (clk),
    .enable      (merge_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (transfer) begin
      capture_data <= res_data[current_head];
      capture_last <= res_last[current_head];
      capture_head <= current_head;
    end
  end

  // The output word has a gate of its own, so that m_res_tready reaches one
  // gate enable and none of the 128 data selects.
  logic out_clock_enable;
  logic out_clk;

  assign out_clock_enable = out_free & (next_valid | capture_valid);

  tae_clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (out_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= next_valid ? next_data : capture_data;
  end

  // The side-band bits drive m_res_tlast and m_res_tuser, so they sit on
  // the free clock with a reset and are never unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_head <= 2'd0;
    end else if (out_free & next_valid) begin
      out_last <= next_last;
      out_head <= next_head;
    end else if (out_free & capture_valid) begin
      out_last <= capture_last;
      out_head <= capture_head;
    end
  end

  // Every captured beat is copied here, which keeps m_res_tready off these
  // enables.
  always_ff @(posedge merge_clk) begin
    if (capture_valid) begin
      next_data <= capture_data;
      next_last <= capture_last;
      next_head <= capture_head;
    end
  end

  assign m_res_tdata  = out_data;
  assign m_res_tuser  = {out_last, out_head};
  assign m_res_tlast  = out_last;
  assign m_res_tvalid = out_valid & reset_n;
  assign merge_busy   = out_valid | next_valid | capture_valid;

  // --------------------------------------------------------------------------
  // Row counter
  // --------------------------------------------------------------------------

  logic [3:0][15:0] row_queue;
  logic [1:0]       row_write_pointer;
  logic [1:0]       row_read_pointer;
  logic [2:0]       row_count;
  logic [2:0]       row_count_next;
  logic [15:0]      queries_done;
  logic             query_leaves;
  logic             query_left;
  logic             row_leaves;

  // A row completes when head 3's packet for its last query leaves. The
  // count runs a cycle behind the port to keep m_res_tready off its path.
  assign query_leaves   = pop & out_last & (out_head == 2'd3);
  assign row_leaves     = query_left & (row_count != 3'd0) & (queries_done == row_queue[row_read_pointer]);
  assign row_count_next = row_count + {2'd0, row_push} - {2'd0, row_leaves};

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_queue[row_write_pointer] <= row_query_count_m1;
    end
  end

  // Room is kept for one header in flight from the load ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_pointer <= 2'd0;
      row_read_pointer  <= 2'd0;
      row_count         <= 3'd0;
      row_room          <= 1'b0;
      query_left        <= 1'b0;
      queries_done      <= 16'd0;
      rows_completed    <= 16'd0;
    end else begin
      row_write_pointer <= row_write_pointer + {1'b0, row_push};
      row_read_pointer  <= row_read_pointer + {1'b0, row_leaves};
      row_count         <= row_count_next;
      row_room          <= row_count_next <= 3'd2;
      query_left        <= query_leaves;
      if (row_leaves) begin
        queries_done   <= 16'd0;
        rows_completed <= rows_completed + 16'd1;
      end else if (query_left) begin
        queries_done <= queries_done + 16'd1;
      end
    end
  end

endmodule
