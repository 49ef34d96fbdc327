// ============================================================================
// tae_tb_reset_cases.svh
// Short core resets and the tile release of a long row
// ============================================================================

  // ==========================================================================
  // Short core reset on a deferred copy
  // ==========================================================================

  localparam int SHORT_RESET_OFFSETS = 48;
  localparam int SHORT_RESET_CYCLES  = 3000;

  // The sink holds m_res_tready low, so the third query of a one-key row
  // finds the output buffer full and its copy is deferred. A reset of half
  // a clk cycle then falls on each cycle after the last beat of the row.
  // Section 6.1 of the interface specification clears every row in
  // progress, so no beat of that row may leave afterwards, and the next row
  // must give its own results.
  task automatic test_short_reset();
    int waited;
    for (int offset = 0; offset < SHORT_RESET_OFFSETS && total_errors() == 0; offset++) begin
      sink_mode    = SINK_SPARSE;
      sink_period  = 1 << 30;
      sink_counter = 1;
      push_row(new_row(0, 1, 3));
      while (load_queued > 0 || bias_queued > 0 || load_busy || bias_busy)
        next_cycle();
      repeat (offset) next_cycle();

      #(0.2 * period_ns) rst_n = 1'b0;
      #(0.4 * period_ns) rst_n = 1'b1;
      core_settings = ring_settings();
      sink_mode     = SINK_ALWAYS;
      next_cycle();

      push_row(new_row(0, 1, 1));
      waited = 0;
      while ((load_queued > 0 || bias_queued > 0 || load_busy || bias_busy
              || u_score.open_rows > 0) && waited < SHORT_RESET_CYCLES) begin
        next_cycle();
        waited++;
      end
      if (waited == SHORT_RESET_CYCLES)
        fail($sformatf("the row after a short core reset %0d cycles after a row's last beat gave no result in %0d cycles",
                       offset, SHORT_RESET_CYCLES));
    end
    $display("short core resets: %0d offsets, rows after them checked", SHORT_RESET_OFFSETS);
    check_counters();
  endtask

  // ==========================================================================
  // Row of 16,385 queries
  // ==========================================================================

  localparam int LONG_ROW_QUERIES = 16385;
  localparam int LONG_ROW_SENT    = 8;
  localparam int LONG_ROW_CYCLES  = 3000;

  // A row of eight one-key queries is checked against the model, and its
  // result beats are kept. The same row is then sent with a query count of
  // 16,385, tiles 0 and 1 of bias ahead of it, and only its first eight
  // queries. Those read tile 0 alone, which no head may release before
  // query 15 (interface specification, Section 3.2), so every result beat
  // must equal that of the short row. The scoreboard keeps no row of this
  // length, so it is disarmed until the core reset that ends the row.
  task automatic send_long_bias_tile(row_t row, int tile);
    logic [127:0] data;
    int           query;
    for (int head = 0; head < HEADS; head++)
      for (int position = 0; position < TILE_QUERIES; position++) begin
        query = TILE_QUERIES * tile + position;
        for (int lane = 0; lane < 16; lane++)
          data[8 * lane +: 8] = (lane == 0) ? bias_element(row, head, query, 0)
                                            : junk_byte(row, head, query, lane);
        bias_beat(data, 1'b0, 1'b0);
      end
  endtask

  bit           result_keep = 1'b0;
  logic [131:0] kept_beats [$];

  always @(posedge clk)
    if (result_keep && m_res_tvalid === 1'b1 && m_res_tready === 1'b1)
      kept_beats.push_back({m_res_tdata, m_res_tuser, m_res_tlast});

  task automatic test_long_row();
    row_t         row;
    logic [511:0] word;
    logic [2:0]   kind;
    logic [131:0] short_beats [$];
    logic [131:0] long_beats  [$];
    int           waited;

    wait_idle();
    row = new_row(0, 1, LONG_ROW_SENT);

    // Short row, checked by the scoreboard
    kept_beats.delete();
    result_keep = 1'b1;
    push_row(row);
    wait_idle();
    next_cycle();
    result_keep = 1'b0;
    short_beats = kept_beats;

    // Long row: bias tiles 0 and 1 first, then eight queries
    row.query_count = 17'(LONG_ROW_QUERIES);
    armed = 1'b0;
    bias_beat({next_random(bias_random), next_random(bias_random), next_random(bias_random),
               header_word(row)}, 1'b1, 1'b0);
    send_long_bias_tile(row, 0);
    send_long_bias_tile(row, 1);

    kept_beats.delete();
    result_keep = 1'b1;
    word       = junk512(load_random);
    word[31:0] = header_word(row);
    load_beat(word, {1'b0, KIND_HEADER}, 1'b0, 1'b1);
    for (int item = 0; item <= LONG_ROW_SENT; item++)
      for (int part = 0; part < 4; part++) begin
        if (item == 0)
          kind = (part < 2) ? KIND_KEY : KIND_VALUE;
        else
          kind = (part < 2) ? KIND_QUERY : KIND_GATE;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          word[8 * channel +: 8]       = element(row, int'(kind), 2 * (part % 2),
                                                 (item == 0) ? 0 : item - 1, channel);
          word[256 + 8 * channel +: 8] = element(row, int'(kind), 2 * (part % 2) + 1,
                                                 (item == 0) ? 0 : item - 1, channel);
        end
        load_beat(word, {1'(part % 2), kind}, 1'b0, 1'b0);
      end
    waited = 0;
    while (kept_beats.size() < short_beats.size() && waited < LONG_ROW_CYCLES) begin
      next_cycle();
      waited++;
    end
    result_keep = 1'b0;
    long_beats  = kept_beats;

    $display("row of %0d queries: %0d result beats, %0d from the short row", LONG_ROW_QUERIES,
             long_beats.size(), short_beats.size());
    if (long_beats.size() != short_beats.size())
      fail($sformatf("the row of %0d queries gave %0d result beats for its first %0d queries, expected %0d",
                     LONG_ROW_QUERIES, long_beats.size(), LONG_ROW_SENT, short_beats.size()));
    foreach (long_beats[index])
      if (index < short_beats.size() && long_beats[index] !== short_beats[index]) begin
        fail($sformatf("row of %0d queries, query %0d head %0d beat %0d: got %h, the same row of %0d queries gave %h",
                       LONG_ROW_QUERIES, index / (5 * HEADS), (index / 5) % HEADS, index % 5,
                       long_beats[index][131:4], LONG_ROW_SENT, short_beats[index][131:4]));
        break;
      end

    // End the row by a core reset
    rst_n             = 1'b0;
    armed             = 1'b1;
    expect_load_error = 1'b0;
    expect_bias_error = 1'b0;
    repeat (4) next_cycle();
    core_settings = ring_settings();
    #(0.2 * period_ns) rst_n = 1'b1;
    push_row(new_row(0, 3, 2));
    wait_idle();
    check_counters();
  endtask
