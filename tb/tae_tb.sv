// ============================================================================
// tae_tb.sv
// Self-checking top-level testbench of the engine
// ============================================================================

`timescale 1ns/1ps

module tae_tb;
  import tae_tb_pkg::*;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_SCORE_SCALE = 8'h02;
  localparam logic [7:0] REG_BIAS_SCALE  = 8'h03;
  localparam logic [7:0] REG_STATUS      = 8'h04;
  localparam logic [7:0] REG_ROWS        = 8'h05;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_SPARSE = 2;

  localparam int STALL_CYCLES = 30000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b1;
  logic         ring_clk   = 1'b0;
  logic         ring_rst_n = 1'b1;

  logic [511:0] s_load_tdata  = '0;
  logic [3:0]   s_load_tuser  = '0;
  logic         s_load_tlast  = 1'b0;
  logic         s_load_tvalid = 1'b0;
  logic         s_load_tready;

  logic [127:0] s_bias_tdata  = '0;
  logic         s_bias_tuser  = 1'b0;
  logic         s_bias_tlast  = 1'b0;
  logic         s_bias_tvalid = 1'b0;
  logic         s_bias_tready;

  logic [127:0] m_res_tdata;
  logic [2:0]   m_res_tuser;
  logic         m_res_tlast;
  logic         m_res_tvalid;
  logic         m_res_tready = 1'b0;

  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic [19:0]  scan_out;

  tae_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_load_tdata  (s_load_tdata),
    .s_load_tuser  (s_load_tuser),
    .s_load_tlast  (s_load_tlast),
    .s_load_tvalid (s_load_tvalid),
    .s_load_tready (s_load_tready),
    .s_bias_tdata  (s_bias_tdata),
    .s_bias_tuser  (s_bias_tuser),
    .s_bias_tlast  (s_bias_tlast),
    .s_bias_tvalid (s_bias_tvalid),
    .s_bias_tready (s_bias_tready),
    .m_res_tdata   (m_res_tdata),
    .m_res_tuser   (m_res_tuser),
    .m_res_tlast   (m_res_tlast),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (m_res_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_clk_top  (1'b0),
    .scan_clk_h0   (1'b0),
    .scan_clk_h1   (1'b0),
    .scan_clk_h2   (1'b0),
    .scan_clk_h3   (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Register model
  // ==========================================================================

  // The ring registers and the core's copy of the settings differ after a
  // ring reset alone, so both are kept.
  logic [15:0] ring_control     = 16'h0001;
  logic [15:0] ring_score_scale = 16'h1000;
  logic [15:0] ring_bias_scale  = 16'h0040;
  logic [24:0] core_settings    = {1'b1, 8'h40, 16'h1000};

  bit          armed                = 1'b0;
  bit          expect_load_error    = 1'b0;
  bit          expect_bias_error    = 1'b0;
  bit          expect_address_error = 1'b0;
  realtime     settings_change_ns   = -1000.0;
  realtime     header_gate_ns       = 0.0;
  int          settings_busy        = 0;
  bit          load_header_pending  = 1'b0;

  tae_ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  tae_scoreboard u_score (
    .clk           (clk),
    .rst_n         (rst_n),
    .armed         (armed),
    .settings      (core_settings),
    .s_load_tdata  (s_load_tdata),
    .s_load_tuser  (s_load_tuser),
    .s_load_tlast  (s_load_tlast),
    .s_load_tvalid (s_load_tvalid),
    .s_load_tready (s_load_tready),
    .s_bias_tdata  (s_bias_tdata),
    .s_bias_tuser  (s_bias_tuser),
    .s_bias_tlast  (s_bias_tlast),
    .s_bias_tvalid (s_bias_tvalid),
    .s_bias_tready (s_bias_tready),
    .m_res_tdata   (m_res_tdata),
    .m_res_tuser   (m_res_tuser),
    .m_res_tlast   (m_res_tlast),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (m_res_tready)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string   test_name   = "basic";
  int      seed        = 1;
  real     period_ns   = 1.0666;
  realtime drive_ns    = 0.25;
  longint  cycle       = 0;
  int      tb_errors   = 0;
  bit      finishing   = 1'b0;
  realtime limit_ns    = 400000.0;

  realtime clk_edge_ns   = 0.0;
  realtime clk_period_ns = 1.0666;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 0)
      clk_period_ns = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;
  end

  function automatic int total_errors();
    return tb_errors + u_score.errors + u_ring.errors;
  endfunction

  function automatic void fail(string message);
    tb_errors++;
    $display("ERROR: %0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  task automatic end_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("SUMMARY test=%s seed=%0d: rows %0d, queries %0d, result beats %0d checked; load beats %0d, bias beats %0d, ring transactions %0d; %0d cycles; errors %0d",
             test_name, seed, u_score.rows_checked, u_score.queries_checked,
             u_score.beats_checked, u_score.load_beats, u_score.bias_beats,
             u_ring.transactions, cycle, total_errors());
    $display("row starts: %0d checked, longest wait %0d clk edges", header_checked, header_longest);
    if (total_errors() == 0 && u_score.beats_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #(drive_ns);
  endtask

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  longint last_result_cycle   = 0;
  longint last_activity_cycle = 0;
  int     ring_seen           = 0;

  always @(posedge clk) begin
    if (m_res_tvalid === 1'b1 && m_res_tready === 1'b1 || !rst_n)
      last_result_cycle <= cycle;
    if (s_load_tvalid === 1'b1 && s_load_tready === 1'b1
        || s_bias_tvalid === 1'b1 && s_bias_tready === 1'b1
        || m_res_tvalid === 1'b1 && m_res_tready === 1'b1
        || u_ring.transactions != ring_seen || !rst_n) begin
      last_activity_cycle <= cycle;
      ring_seen           <= u_ring.transactions;
    end
  end

  initial begin : watchdog
    #1;
    #(limit_ns);
    fail($sformatf("watchdog: run still going at %0.1f ns", $realtime));
    end_run();
  end

  initial begin : stall_watch
    forever begin
      repeat (256) @(posedge clk);

      // Stop soon after the first error
      if (total_errors() > 0) begin
        repeat (64) @(posedge clk);
        end_run();
      end
      if (u_score.open_rows > 0 && cycle - last_result_cycle > longint'(STALL_CYCLES)) begin
        fail($sformatf("watchdog: no result beat for %0d cycles with %0d row(s) open",
                       cycle - last_result_cycle, u_score.open_rows));
        end_run();
      end
      if (cycle - last_activity_cycle > longint'(STALL_CYCLES)) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles",
                       cycle - last_activity_cycle));
        end_run();
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    realtime high_ns;
    realtime low_ns;
    high_ns = period_ns / 2.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  localparam realtime RING_PERIOD_NS = 10.0;

  // Added once to a low phase of ring_clk, to move its phase against clk
  realtime ring_stretch_ns = 0.0;

  // First edge at 3.3 ns keeps the ring clock off the core clock's grid
  task automatic run_ring_clock();
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 + ring_stretch_ns);
      ring_stretch_ns = 0.0;
    end
  endtask

  // ==========================================================================
  // Random sources
  // ==========================================================================

  int unsigned load_random = 32'h1;
  int unsigned bias_random = 32'h2;
  int unsigned sink_random = 32'h3;
  int unsigned plan_random = 32'h4;

  function automatic bit chance(ref int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic logic [511:0] junk512(ref int unsigned state);
    logic [511:0] word;
    for (int index = 0; index < 16; index++)
      word[32 * index +: 32] = next_random(state);
    return word;
  endfunction

  // ==========================================================================
  // Ring accesses with the register model
  // ==========================================================================

  function automatic logic [24:0] ring_settings();
    return {ring_control[0], ring_bias_scale[7:0], ring_score_scale};
  endfunction

  function automatic void note_write(logic [7:0] address, logic [15:0] value);
    case (address)
      REG_CONTROL:     ring_control     = value;
      REG_SCORE_SCALE: ring_score_scale = value;
      REG_BIAS_SCALE:  ring_bias_scale  = value;
      default: ;
    endcase
    core_settings      = ring_settings();
    settings_change_ns = u_ring.data_edge_ns;
    header_gate_ns     = u_ring.data_edge_ns + 110.0;
  endfunction

  // A write waits for a pending load header, so that the row of every header
  // has one known set of settings. The next header waits 110 ns.
  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    while (load_header_pending)
      u_ring.align();
    settings_busy++;
    u_ring.write(address, value);
    note_write(address, value);
    settings_busy--;
  endtask

  task automatic write_settings(bit gate_enable, logic [15:0] score_scale, logic [7:0] bias_scale);
    ring_write(REG_CONTROL, {15'd0, gate_enable});
    ring_write(REG_SCORE_SCALE, score_scale);
    ring_write(REG_BIAS_SCALE, {8'd0, bias_scale});
  endtask

  task automatic check_registers();
    u_ring.expect_read(REG_ID, 16'h7AE1, "ID");
    u_ring.expect_read(REG_CONTROL, ring_control, "CONTROL");
    u_ring.expect_read(REG_SCORE_SCALE, ring_score_scale, "SCORE_SCALE");
    u_ring.expect_read(REG_BIAS_SCALE, ring_bias_scale, "BIAS_SCALE");
  endtask

  // STATUS and ROWS lag the core by a few ring cycles, so they are read
  // only after the engine has been idle for 300 ns.
  task automatic check_counters();
    logic [15:0] status;
    #300;
    status = {12'd0, expect_address_error, expect_bias_error, expect_load_error, 1'b0};
    u_ring.expect_read(REG_STATUS, status, "STATUS");
    u_ring.expect_read(REG_ROWS, 16'(u_score.rows_since_reset), "ROWS");
  endtask

  // ==========================================================================
  // Load driver
  // ==========================================================================

  row_t        load_queue [$];
  int          load_queued  = 0;
  bit          load_hold    = 1'b0;
  bit          load_busy    = 1'b0;
  bit          core_abort   = 1'b0;
  int          load_gap_pct = 0;
  longint      header_cycles [$];
  realtime     header_times  [$];

  // Header waits (interface specification, Section 2.3)
  localparam int HEADER_GROUP = 5;
  localparam int HEADER_EDGES = 3;

  int          header_watch      = 0;
  int          header_longest    = 0;
  int          header_checked    = 0;
  int          previous_queries  = 0;
  int          load_rows         = 0;
  int          load_edges        = 0;
  int          bias_edges        = 0;
  int          load_header_edges = 0;
  int          bias_header_edges = 0;

  // The first row after a core reset has no row before it
  always @(negedge rst_n) begin
    previous_queries = 1 << 20;
    load_rows        = 0;
    header_watch     = 0;
  end

  task automatic load_idle();
    s_load_tvalid = 1'b0;
    s_load_tdata  = junk512(load_random);
    s_load_tuser  = 4'(next_random(load_random));
    s_load_tlast  = 1'(next_random(load_random));
  endtask

  task automatic load_beat(logic [511:0] data, logic [3:0] user, logic last, bit header);
    while (load_gap_pct > 0 && chance(load_random, load_gap_pct) && !core_abort) begin
      load_idle();
      next_cycle();
    end
    while (header && (settings_busy != 0 || $realtime < header_gate_ns) && !core_abort) begin
      load_idle();
      next_cycle();
    end
    if (core_abort)
      return;

    // A header after a row of at most two queries, whose query beats all
    // went straight into free slots, waits for no query of that row
    if (header)
      header_watch = (previous_queries <= 2 && load_rows - u_score.rows_since_reset < 4)
                     ? HEADER_GROUP : 0;

    load_header_pending = header;
    s_load_tdata  = data;
    s_load_tuser  = user;
    s_load_tlast  = last;
    s_load_tvalid = 1'b1;
    load_edges    = 0;
    do begin
      @(posedge clk);
      load_edges++;
    end while (s_load_tready !== 1'b1 && !core_abort);

    if (header_watch > 0 && !core_abort) begin
      if (load_edges > header_longest)
        header_longest = load_edges;
      if (load_edges > HEADER_EDGES)
        fail($sformatf("beat %0d of a row start waited %0d edges on s_load, limit %0d",
                       HEADER_GROUP - header_watch, load_edges, HEADER_EDGES));
      header_watch--;
      if (header_watch == 0)
        header_checked++;
    end

    if (header && !core_abort) begin
      load_header_edges = load_edges;
      load_rows++;
      header_cycles.push_back(cycle);
      header_times.push_back($realtime);
      if ($realtime - settings_change_ns < 100.0)
        fail("a load header transferred within 100 ns of a settings write");
    end
    load_header_pending = 1'b0;
    #(drive_ns);
    load_idle();
  endtask

  task automatic send_load_row(row_t row);
    int           key_count;
    int           query_count;
    int           beat;
    int           total;
    logic [511:0] data;
    logic         last;
    key_count   = int'(row.key_count);
    query_count = int'(row.query_count);
    total       = 1 + 4 * (key_count + query_count);

    // Header, ignored fields filled with junk
    data        = junk512(load_random);
    data[31:0]  = header_word(row);
    last        = row.bad_load_tlast ? 1'b1 : (total == 1);
    load_beat(data, {1'(next_random(load_random)), KIND_HEADER}, last, 1'b1);
    beat = 1;

    // Keys and values, then queries and gates
    for (int item = 0; item < key_count + query_count && !core_abort; item++) begin
      for (int part = 0; part < 4 && !core_abort; part++) begin
        logic [2:0] kind;
        int         index;
        int         pair;
        pair  = part % 2;
        index = (item < key_count) ? item : item - key_count;
        if (item < key_count)
          kind = (part < 2) ? KIND_KEY : KIND_VALUE;
        else
          kind = (part < 2) ? KIND_QUERY : KIND_GATE;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          data[8 * channel +: 8]       = element(row, int'(kind), 2 * pair, index, channel);
          data[256 + 8 * channel +: 8] = element(row, int'(kind), 2 * pair + 1, index, channel);
        end
        last = (beat == total - 1) && !row.bad_load_tlast;
        load_beat(data, {pair[0], kind}, last, 1'b0);
        beat++;
      end
    end

    if (row.reserved_after && !core_abort)
      load_beat(junk512(load_random), {1'b0, 3'd5 + 3'(next_random(load_random) % 3)}, 1'b0,
                1'b0);
    if (!core_abort)
      previous_queries = query_count;
  endtask

  initial begin : load_driver
    row_t row;
    load_idle();
    forever begin
      wait (load_queued > 0 && !load_hold && !core_abort);
      row = load_queue.pop_front();
      load_queued--;
      load_busy = 1'b1;
      send_load_row(row);
      load_busy = 1'b0;
    end
  end

  // ==========================================================================
  // Bias driver
  // ==========================================================================

  row_t        bias_queue [$];
  int          bias_queued  = 0;
  bit          bias_hold    = 1'b0;
  bit          bias_busy    = 1'b0;
  int          bias_gap_pct = 0;

  task automatic bias_idle();
    s_bias_tvalid = 1'b0;
    s_bias_tdata  = {next_random(bias_random), next_random(bias_random),
                     next_random(bias_random), next_random(bias_random)};
    s_bias_tuser  = 1'(next_random(bias_random));
    s_bias_tlast  = 1'(next_random(bias_random));
  endtask

  task automatic bias_beat(logic [127:0] data, logic user, logic last);
    while (bias_gap_pct > 0 && chance(bias_random, bias_gap_pct) && !core_abort) begin
      bias_idle();
      next_cycle();
    end
    if (core_abort)
      return;

    s_bias_tdata  = data;
    s_bias_tuser  = user;
    s_bias_tlast  = last;
    s_bias_tvalid = 1'b1;
    bias_edges    = 0;
    do begin
      @(posedge clk);
      bias_edges++;
    end while (s_bias_tready !== 1'b1 && !core_abort);
    if (user && !core_abort)
      bias_header_edges = bias_edges;
    #(drive_ns);
    bias_idle();
  endtask

  task automatic send_bias_row(row_t row);
    int           key_count;
    int           query_count;
    int           groups;
    int           beats;
    int           sent;
    logic [127:0] data;
    logic         last;
    key_count   = int'(row.key_count);
    query_count = int'(row.query_count);
    groups      = (key_count + 15) / 16;

    // Beats of the whole row, for tlast
    beats = 1;
    for (int tile = 0; TILE_QUERIES * tile < query_count; tile++)
      beats += HEADS * (row.mode ? key_count
                                 : groups * ((query_count - TILE_QUERIES * tile < TILE_QUERIES)
                                             ? query_count - TILE_QUERIES * tile : TILE_QUERIES));

    data = {next_random(bias_random), next_random(bias_random), next_random(bias_random),
            header_word(row)};
    bias_beat(data, 1'b1, row.bad_bias_tlast ? 1'b1 : (beats == 1));
    sent = 1;

    for (int tile = 0; TILE_QUERIES * tile < query_count && !core_abort; tile++) begin
      int base;
      int tile_count;
      base       = TILE_QUERIES * tile;
      tile_count = (query_count - base < TILE_QUERIES) ? query_count - base : TILE_QUERIES;
      for (int head = 0; head < HEADS && !core_abort; head++) begin
        int count;
        count = row.mode ? key_count : tile_count * groups;
        for (int position = 0; position < count && !core_abort; position++) begin
          for (int lane = 0; lane < 16; lane++) begin
            int query;
            int key;
            if (row.mode) begin
              query = base + lane;
              key   = position;
            end else begin
              query = base + position / groups;
              key   = 16 * (position % groups) + lane;
            end
            if (query < query_count && key < key_count)
              data[8 * lane +: 8] = bias_element(row, head, query, key);
            else
              data[8 * lane +: 8] = junk_byte(row, head, query, key);
          end
          last = (sent == beats - 1) && !row.bad_bias_tlast;
          bias_beat(data, 1'b0, last);
          sent++;
        end
      end
    end
  endtask

  initial begin : bias_driver
    row_t row;
    bias_idle();
    forever begin
      wait (bias_queued > 0 && !bias_hold && !core_abort);
      row = bias_queue.pop_front();
      bias_queued--;
      bias_busy = 1'b1;
      send_bias_row(row);
      bias_busy = 1'b0;
    end
  end

  // ==========================================================================
  // Result sink
  // ==========================================================================

  int sink_mode    = SINK_ALWAYS;
  int sink_pct     = 50;
  int sink_period  = 20;
  int sink_counter = 0;

  initial begin : result_sink
    forever begin
      next_cycle();
      case (sink_mode)
        SINK_RANDOM: m_res_tready = chance(sink_random, sink_pct);
        SINK_SPARSE: begin
          sink_counter = (sink_counter + 1) % sink_period;
          m_res_tready = (sink_counter == 0);
        end
        default:     m_res_tready = 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  int rows_pushed = 0;

  task automatic push_row(row_t row);
    load_queue.push_back(row);
    bias_queue.push_back(row);
    load_queued++;
    bias_queued++;
    rows_pushed++;
  endtask

  function automatic row_t new_row(bit mode, int key_count, int query_count,
                                   int pattern = PATTERN_RANDOM);
    return make_row(hash4(32'(seed), 32'(rows_pushed), 32'h0517, 0), mode, key_count, query_count,
                    pattern);
  endfunction

  task automatic wait_idle();
    while (load_queued > 0 || bias_queued > 0 || load_busy || bias_busy || u_score.open_rows > 0)
      next_cycle();
  endtask

  task automatic wait_headers(int count);
    while (header_cycles.size() < count)
      next_cycle();
  endtask

  task automatic wait_queries(int count);
    while (u_score.queries_checked < count)
      next_cycle();
  endtask

  // Reset between clock edges while both streams are idle
  task automatic quiet_core_reset();
    wait_idle();
    next_cycle();
    #(0.3 * period_ns) rst_n = 1'b0;
    expect_load_error = 1'b0;
    expect_bias_error = 1'b0;
    repeat (4) next_cycle();
    core_settings = ring_settings();
    #(0.2 * period_ns) rst_n = 1'b1;
    repeat (4) next_cycle();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_basic();
    push_row(new_row(0, 20, 18));
    push_row(new_row(1, 17, 5));
    wait_idle();
    check_counters();
  endtask

  task automatic test_ending();
    int     beats_before;
    longint first_cycle;
    longint tile_cycles;

    push_row(new_row(1, 1, 3));
    push_row(new_row(1, 16, 2));
    push_row(new_row(1, 17, 19));
    push_row(new_row(1, 250, 2));
    wait_idle();
    check_counters();

    // Ending-node tile rate
    // Taken on the first tile after a core reset, when both fill buffers are
    // free, with the bias source offering a beat in every cycle. The count
    // includes the first and the last tile beat.
    quiet_core_reset();
    beats_before = u_score.bias_beats;
    push_row(new_row(1, 256, 2));
    while (u_score.bias_beats < beats_before + 2)
      next_cycle();
    first_cycle = cycle;
    while (u_score.bias_beats < beats_before + 1 + HEADS * 256)
      next_cycle();
    tile_cycles = cycle - first_cycle + 1;
    $display("ending-node tile of 256 keys: %0d cycles", tile_cycles);
    if (tile_cycles > 2048)
      fail($sformatf("an ending-node tile of 256 keys took %0d cycles, limit 2048", tile_cycles));
    wait_idle();
    check_counters();
  endtask

  // Rows of every size and mode back to back, the bias stream free to run
  // a tile ahead across row boundaries
  task automatic test_mixed();
    push_row(new_row(0, 1, 1));
    push_row(new_row(1, 40, 20));
    push_row(new_row(0, 256, 2));
    push_row(new_row(1, 16, 33));
    push_row(new_row(0, 17, 16));
    push_row(new_row(1, 100, 4));
    push_row(new_row(0, 33, 17));
    push_row(new_row(1, 2, 1));
    wait_idle();
    check_counters();
  endtask

  task automatic test_random();
    load_gap_pct = 30;
    bias_gap_pct = 40;
    sink_mode    = SINK_RANDOM;
    sink_pct     = 45;
    for (int row = 0; row < 7; row++) begin
      int key_count;
      int query_count;
      key_count   = (next_random(plan_random) % 8 == 0) ? 129 + next_random(plan_random) % 128
                                                        : 1 + next_random(plan_random) % 48;
      query_count = 1 + next_random(plan_random) % 36;
      if (next_random(plan_random) % 3 == 0) begin
        while (u_score.open_rows > 1)
          next_cycle();
        write_settings(1'(next_random(plan_random)), 16'(next_random(plan_random)),
                       8'(next_random(plan_random)));
      end
      push_row(new_row(1'(next_random(plan_random)), key_count, query_count));
    end
    wait_idle();
    check_counters();
  endtask

  // One result beat in 20 for the first 20 queries, so heads drift apart
  // at the tile boundary, then a fast sink
  task automatic test_slow_sink();
    sink_mode   = SINK_SPARSE;
    sink_period = 20;
    push_row(new_row(0, 24, 40));
    push_row(new_row(1, 20, 20));
    wait_queries(20);
    sink_mode = SINK_ALWAYS;
    wait_idle();
    check_counters();
  endtask

  // Release with timed first beats (interface specification, Section 6.1)
  // The release is placed so that a ring_clk edge falls in the middle of the
  // cycle before the settings request. A core that left reset one edge early
  // would then be taken a whole ring cycle sooner.
  task automatic release_core_reset();
    real     phase;
    int      whole;
    int      tries;
    int      expected;
    int      first_load;
    int      first_bias;
    realtime third_ring_ns;
    realtime edge_ns    [$];
    bit      load_ready [$];
    bit      bias_ready [$];

    tries = 0;
    do begin
      @(posedge ring_clk);
      tries++;
      phase = ($realtime + RING_PERIOD_NS - clk_edge_ns) / clk_period_ns;
      whole = int'($floor(phase));
      phase = phase - whole;
    end while ((phase < 0.3 || phase > 0.7) && tries < 8);
    if (tries == 8)
      fail("no ring_clk edge found in the middle of a clk cycle");
    repeat (whole - 3) @(posedge clk);
    #(0.45 * clk_period_ns) rst_n = 1'b1;
    #(0.3 * clk_period_ns);
    load_hold = 1'b0;
    bias_hold = 1'b0;

    fork
      begin
        repeat (4) @(posedge clk);
        repeat (3) @(posedge ring_clk);
        third_ring_ns = $realtime;
      end
      for (int count = 0; count < 48; count++) begin
        @(posedge clk);
        edge_ns.push_back($realtime);
        load_ready.push_back(s_load_tready === 1'b1);
        bias_ready.push_back(s_bias_tready === 1'b1);
      end
    join

    expected   = 0;
    first_load = 0;
    first_bias = 0;
    for (int index = 47; index >= 0; index--) begin
      if (edge_ns[index] > third_ring_ns)
        expected = index + 5;
      if (load_ready[index])
        first_load = index + 1;
      if (bias_ready[index])
        first_bias = index + 1;
    end
    $display("core reset: first load beat on clk edge %0d, first bias beat on %0d, expected %0d",
             first_load, first_bias, expected);
    if (first_load != expected || first_bias != expected)
      fail($sformatf("first beats after rst_n rises on clk edges %0d (load) and %0d (bias), expected %0d",
                     first_load, first_bias, expected));
  endtask

  task automatic test_core_reset();
    write_settings(1'b1, 16'h1A2B, 8'h3C);
    load_gap_pct = 20;
    bias_gap_pct = 20;
    sink_mode    = SINK_RANDOM;
    sink_pct     = 70;
    push_row(new_row(0, 48, 24));
    push_row(new_row(1, 30, 20));

    // Fall between edges inside a result packet, with beats on offer
    wait_queries(5);
    while (u_score.result_beat != 2)
      next_cycle();
    #(0.2 * period_ns);
    rst_n      = 1'b0;
    core_abort = 1'b1;
    load_hold  = 1'b1;
    bias_hold  = 1'b1;
    $display("core reset at %0.1f ns, load valid %b, bias valid %b", $realtime,
             s_load_tvalid, s_bias_tvalid);
    #(0.05 * period_ns);
    if (s_load_tready !== 1'b0 || s_bias_tready !== 1'b0 || m_res_tvalid !== 1'b0)
      fail("s_load_tready, s_bias_tready and m_res_tvalid do not fall with rst_n");

    // Drop the rows in progress
    next_cycle();
    while (load_busy || bias_busy)
      next_cycle();
    load_queue.delete();
    bias_queue.delete();
    load_queued       = 0;
    bias_queued       = 0;
    core_abort        = 1'b0;
    expect_load_error = 1'b0;
    expect_bias_error = 1'b0;
    core_settings     = ring_settings();

    // The ring domain keeps its registers through a core reset
    check_registers();

    // New rows offered in the first cycle after rst_n rises
    load_gap_pct = 0;
    bias_gap_pct = 0;
    push_row(new_row(0, 20, 18));
    push_row(new_row(1, 17, 5));
    release_core_reset();

    wait_idle();
    check_counters();
    check_registers();
  endtask

  task automatic test_ring_reset();
    logic [15:0] words   [$];
    logic [15:0] replies [$];

    write_settings(1'b1, 16'h0C35, 8'h5A);
    sink_mode = SINK_RANDOM;
    sink_pct  = 80;
    push_row(new_row(0, 40, 24));
    wait_queries(3);

    // Fall between ring edges during a burst of reads
    words = '{u_ring.command(0, 0, REG_ID), 16'h0, u_ring.command(0, 0, REG_CONTROL), 16'h0,
              u_ring.command(0, 0, REG_SCORE_SCALE), 16'h0, u_ring.command(0, 0, REG_ROWS),
              16'h0};
    u_ring.align();
    fork
      u_ring.exchange(words, replies);
      begin
        repeat (3) @(posedge ring_clk);
        #3.7 ring_rst_n = 1'b0;
      end
    join
    ring_control     = 16'h0001;
    ring_score_scale = 16'h1000;
    ring_bias_scale  = 16'h0040;
    repeat (4) @(posedge ring_clk);

    // A write on the first edge after the rise is dropped, and so is its data
    // word on the second, which would be a write of CONTROL if it were taken
    // as a command. A read on the fourth edge is answered.
    #4.1 ring_rst_n = 1'b1;
    #2.0;
    words = '{u_ring.command(1, 0, REG_SCORE_SCALE), u_ring.command(1, 0, REG_CONTROL), 16'h0000,
              u_ring.command(0, 0, REG_BIAS_SCALE), 16'h5555};
    u_ring.exchange(words, replies);
    if (replies[3] !== 16'hA003 || replies[4] !== 16'h0040)
      fail($sformatf("read on the fourth edge after ring reset returned %h %h", replies[3],
                     replies[4]));
    check_registers();

    // The core keeps the settings from before the ring reset
    push_row(new_row(1, 20, 17));
    wait_idle();
    check_counters();

    write_settings(1'b0, 16'h0400, 8'h7F);
    push_row(new_row(0, 16, 3));
    wait_idle();
    check_counters();
    check_registers();

    // Headers offered in the first clk cycle after ring_rst_n rises see
    // only the load wake (interface specification, Section 6.2)
    load_hold = 1'b1;
    bias_hold = 1'b1;
    push_row(new_row(1, 24, 5));
    u_ring.align();
    ring_rst_n = 1'b0;
    ring_control     = 16'h0001;
    ring_score_scale = 16'h1000;
    ring_bias_scale  = 16'h0040;
    repeat (3) @(posedge ring_clk);
    #4.1;
    next_cycle();
    load_header_edges = 0;
    bias_header_edges = 0;
    ring_rst_n = 1'b1;
    load_hold  = 1'b0;
    bias_hold  = 1'b0;
    while (load_header_edges == 0 || bias_header_edges == 0)
      next_cycle();
    $display("ring reset: load header on clk edge %0d, bias header on %0d after the offer",
             load_header_edges, bias_header_edges);
    if (load_header_edges != 2 || bias_header_edges != 1)
      fail($sformatf("headers after ring_rst_n rises took %0d (load) and %0d (bias) clk edges, expected 2 and 1",
                     load_header_edges, bias_header_edges));
    wait_idle();
    check_counters();
    check_registers();
  endtask

  task automatic test_ring();
    logic [15:0] words   [$];
    logic [15:0] replies [$];
    logic [15:0] status;

    // Identifier, read and write of every RW register
    check_registers();
    ring_write(REG_CONTROL, 16'h0000);
    check_registers();
    ring_write(REG_CONTROL, 16'h0001);
    check_registers();
    ring_write(REG_SCORE_SCALE, 16'hA5C3);
    check_registers();
    ring_write(REG_SCORE_SCALE, 16'h5A3C);
    check_registers();
    ring_write(REG_SCORE_SCALE, 16'hFFFF);
    check_registers();
    ring_write(REG_BIAS_SCALE, 16'h00A5);
    check_registers();
    ring_write(REG_BIAS_SCALE, 16'h005A);
    check_registers();
    ring_write(REG_BIAS_SCALE, 16'h00FF);
    check_registers();
    write_settings(1'b1, 16'h1000, 8'h40);
    u_ring.expect_read(REG_STATUS, 16'h0000, "STATUS");
    u_ring.expect_read(REG_ROWS, 16'h0000, "ROWS");

    // Writes to read-only and unused addresses change no register, unused
    // reads are 0. Those at unused addresses set the address error, whose
    // checks are counted apart with the other address error cases.
    ring_write(REG_ID, 16'h0000);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_ROWS, 16'h1234);
    ring_write(8'h06, 16'hFFFF);
    ring_write(8'hFF, 16'hFFFF);
    expect_address_error = 1'b1;
    check_registers();
    check_address_status("ring test: STATUS after writes at unused addresses");
    u_ring.expect_read(REG_ROWS, 16'h0000, "ROWS");
    u_ring.expect_read(8'h06, 16'h0000, "unused 0x06");
    u_ring.expect_read(8'h07, 16'h0000, "unused 0x07");
    u_ring.expect_read(8'h10, 16'h0000, "unused 0x10");
    u_ring.expect_read(8'h81, 16'h0000, "unused 0x81");
    u_ring.expect_read(8'hFF, 16'h0000, "unused 0xFF");
    check_address_status("ring test: STATUS after reads at unused addresses");
    clear_address_error("ring test: clear ahead of the checks below");

    // Commands for other nodes pass with the hop count less one
    words = '{u_ring.command(0, 3, REG_ID), 16'hBEEF};
    u_ring.exchange(words, replies);
    if (replies[0] !== u_ring.command(0, 2, REG_ID) || replies[1] !== 16'hBEEF)
      fail($sformatf("hop 3 read came back as %h %h", replies[0], replies[1]));
    words = '{u_ring.command(1, 1, REG_CONTROL), 16'h0000};
    u_ring.exchange(words, replies);
    if (replies[0] !== u_ring.command(1, 0, REG_CONTROL) || replies[1] !== 16'h0000)
      fail($sformatf("hop 1 write came back as %h %h", replies[0], replies[1]));
    words = '{u_ring.command(0, 31, REG_SCORE_SCALE), 16'hFFFF};
    u_ring.exchange(words, replies);
    if (replies[0] !== u_ring.command(0, 30, REG_SCORE_SCALE) || replies[1] !== 16'hFFFF)
      fail($sformatf("hop 31 read came back as %h %h", replies[0], replies[1]));
    check_registers();

    // Done commands and plain words pass unchanged
    words = '{16'hA002, 16'h1234, 16'hE501, 16'h0000, 16'h1234, 16'h7FFF, 16'h0001};
    u_ring.exchange(words, replies);
    foreach (words[index])
      if (replies[index] !== words[index])
        fail($sformatf("word %0d (%h) came back as %h", index, words[index], replies[index]));
    check_registers();

    // Back-to-back commands, and a data word with bit 15 set
    while (load_header_pending)
      u_ring.align();
    settings_busy++;
    words = '{u_ring.command(1, 0, REG_SCORE_SCALE), 16'h8001, u_ring.command(0, 0, REG_ID),
              16'hFFFF, u_ring.command(0, 0, REG_SCORE_SCALE), 16'h0000};
    u_ring.exchange(words, replies);
    note_write(REG_SCORE_SCALE, 16'h8001);
    settings_busy--;
    if (replies[0] !== 16'hE002 || replies[1] !== 16'h8001 || replies[2] !== 16'hA000
        || replies[3] !== 16'h7AE1 || replies[4] !== 16'hA002 || replies[5] !== 16'h8001)
      fail($sformatf("back-to-back commands came back as %h %h %h %h %h %h", replies[0],
                     replies[1], replies[2], replies[3], replies[4], replies[5]));
    check_registers();
    write_settings(1'b1, 16'h1000, 8'h40);

    // Every setting written in mid-row applies from the next row on
    push_row(new_row(0, 24, 20));
    wait_headers(1);
    wait_queries(2);
    u_ring.read(REG_STATUS, status);
    if (status !== 16'h0001)
      fail($sformatf("STATUS reads %h during a row", status));
    ring_write(REG_CONTROL, 16'h0000);
    push_row(new_row(1, 24, 20));
    wait_headers(2);
    ring_write(REG_SCORE_SCALE, 16'h3000);
    push_row(new_row(0, 24, 20));
    wait_headers(3);
    ring_write(REG_BIAS_SCALE, 16'h0011);
    push_row(new_row(1, 20, 18));
    wait_headers(4);
    write_settings(1'b1, 16'h1000, 8'h40);
    wait_idle();
    check_counters();

    // Busy in mid-query
    // The read falls about 100 cycles into the first query of a 256-key row,
    // which runs 512 cycles, so the result merge holds nothing and only the
    // heads can set busy.
    begin
      int load_before;
      int results_before;
      load_before = u_score.load_beats;
      push_row(new_row(0, 256, 2));
      while (u_score.load_beats < load_before + 1 + 4 * 256 + 4)
        next_cycle();
      repeat (100) next_cycle();
      results_before = u_score.beats_checked;
      u_ring.read(REG_STATUS, status);
      if (u_score.beats_checked != results_before)
        fail("a result beat left during the mid-query STATUS read");
      if (status !== 16'h0001)
        fail($sformatf("STATUS reads %h in mid-query", status));
      wait_idle();
      check_counters();
    end

    // Framing errors are flagged and change nothing else
    begin
      row_t row;
      row = new_row(0, 8, 3);
      row.bad_load_tlast = 1'b1;
      push_row(row);
      expect_load_error = 1'b1;
      wait_idle();
      check_counters();
      quiet_core_reset();
      check_counters();

      row = new_row(1, 9, 2);
      row.reserved_after = 1'b1;
      push_row(row);
      push_row(new_row(0, 5, 2));
      expect_load_error = 1'b1;
      wait_idle();
      check_counters();
      quiet_core_reset();

      row = new_row(1, 6, 4);
      row.bad_bias_tlast = 1'b1;
      push_row(row);
      expect_bias_error = 1'b1;
      wait_idle();
      check_counters();
      quiet_core_reset();
      push_row(new_row(0, 3, 2));
      wait_idle();
      check_counters();
    end
  endtask

  task automatic test_gates();
    push_row(new_row(0, 20, 18, PATTERN_EXTREME));
    wait_headers(1);
    ring_write(REG_CONTROL, 16'h0000);
    push_row(new_row(1, 20, 18, PATTERN_EXTREME));
    wait_headers(2);
    write_settings(1'b1, 16'hFFFF, 8'hFF);
    push_row(new_row(0, 40, 6, PATTERN_EXTREME));
    wait_headers(3);
    write_settings(1'b1, 16'h0000, 8'h00);
    push_row(new_row(1, 256, 2));
    wait_headers(4);
    write_settings(1'b0, 16'h0001, 8'h01);
    push_row(new_row(0, 5, 3, PATTERN_EXTREME));
    wait_headers(5);
    write_settings(1'b1, 16'h1000, 8'h40);
    push_row(new_row(1, 33, 17, PATTERN_EXTREME));
    wait_idle();
    check_counters();
  endtask

  // Three starting-node rows of 256 residues; the third is short and only
  // closes the second row's period
  task automatic test_workload();
    realtime peak_start_ns;
    realtime peak_end_ns;
    realtime idle_start_ns;
    realtime idle_end_ns;
    int      peak_first;
    int      peak_last;

    push_row(new_row(0, 256, 256));
    push_row(new_row(0, 256, 256));
    push_row(new_row(0, 256, 2));

    // Fill of the sixth bias tile of the second row, while the heads compute the fifth
    peak_first = (1 + 16 * 1024) + 1 + 5 * 1024 + 1;
    peak_last  = peak_first + 1023;
    while (u_score.bias_beats < peak_first)
      next_cycle();
    peak_start_ns = $realtime;
    while (u_score.bias_beats < peak_last)
      next_cycle();
    peak_end_ns = $realtime;

    wait_idle();
    repeat (200) next_cycle();
    idle_start_ns = $realtime;
    repeat (3000) next_cycle();
    idle_end_ns = $realtime;
    check_counters();

    $display("FIGURE row_cycles %0d", header_cycles[2] - header_cycles[1]);
    $display("FIGURE peak_start_ns %0.1f", peak_start_ns);
    $display("FIGURE peak_end_ns %0.1f", peak_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
  endtask

  // ==========================================================================
  // Model vectors
  // ==========================================================================

  localparam int VECTOR_WORDS = 8192;

  logic [511:0] vector_mem [VECTOR_WORDS];

  task automatic test_vectors();
    int            word;
    logic [31:0]   record;
    logic [511:0]  load_data   [$];
    logic [4:0]    load_flags  [$];
    logic [127:0]  bias_data   [$];
    logic [1:0]    bias_flags  [$];
    logic [131:0]  expected    [$];
    int            count;

    $readmemh("tests/cases/model_vectors.hex", vector_mem);
    word = 0;
    while (word + 1 < VECTOR_WORDS && vector_mem[word][31:28] != 4'hF) begin
      record = vector_mem[word][31:0];
      case (record[31:28])
        4'h1: begin
          load_data.push_back(vector_mem[word + 1]);
          load_flags.push_back({record[7:4], record[0]});
        end
        4'h4: begin
          load_data.push_back(vector_mem[word + 1]);
          load_flags.push_back(5'h1F);
        end
        4'h2: begin
          bias_data.push_back(vector_mem[word + 1][127:0]);
          bias_flags.push_back({record[4], record[0]});
        end
        4'h3: expected.push_back({vector_mem[word + 1][127:0], record[6:4], record[0]});
        default: fail($sformatf("unknown vector record %h", record));
      endcase
      word += 2;
    end
    if (expected.size() == 0)
      fail("no vectors read from tests/cases/model_vectors.hex");
    $display("vectors: %0d load, %0d bias, %0d result beats", load_data.size(),
             bias_data.size(), expected.size());

    sink_mode = SINK_RANDOM;
    sink_pct  = 75;
    fork
      foreach (load_data[index])
        if (load_flags[index] == 5'h1F)
          write_settings(load_data[index][0], load_data[index][31:16], load_data[index][39:32]);
        else
          load_beat(load_data[index], load_flags[index][4:1], load_flags[index][0],
                    load_flags[index][3:1] == KIND_HEADER);
      foreach (bias_data[index])
        bias_beat(bias_data[index], bias_flags[index][1], bias_flags[index][0]);
      begin
        count = 0;
        while (count < expected.size()) begin
          @(posedge clk);
          if (rst_n && m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
            if ({m_res_tdata, m_res_tuser, m_res_tlast} !== expected[count])
              fail($sformatf("model vector %0d: got %h user %0d last %0d, expected %h user %0d last %0d",
                             count, m_res_tdata, m_res_tuser, m_res_tlast, expected[count][131:4],
                             expected[count][3:1], expected[count][0]));
            count++;
          end
        end
      end
    join
    $display("vectors: %0d result beats match the model", count);
    wait_idle();
    check_counters();
  endtask

  `include "tae_tb_reset_cases.svh"
  `include "tae_status_clear.svh"
  `include "tae_address_error.svh"
  `include "tae_rows_crossing.svh"

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0666;
    drive_ns    = 0.25 * period_ns;
    load_random = hash4(32'(seed), 1, 0, 0);
    bias_random = hash4(32'(seed), 2, 0, 0);
    sink_random = hash4(32'(seed), 3, 0, 0);
    plan_random = hash4(32'(seed), 4, 0, 0);
    if (test_name == "workload")
      limit_ns = 700000.0;
    $display("test=%s seed=%0d period %0.4f ns", test_name, seed, period_ns);

    fork
      run_core_clock();
      run_ring_clock();
    join_none

    // Both resets fall between edges and rise between edges
    #0.3;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    armed = 1'b1;
    repeat (50) @(posedge clk);
    #(0.4 * period_ns) rst_n = 1'b1;
    @(posedge ring_clk);
    #4.4 ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    u_ring.armed = 1'b1;
    u_ring.align();
    u_ring.measure_latency();
    next_cycle();

    case (test_name)
      "basic":      test_basic();
      "ending":     test_ending();
      "mixed":      test_mixed();
      "random":     test_random();
      "slow_sink":  test_slow_sink();
      "core_reset": begin
        test_core_reset();
        test_short_reset();
        test_long_row();
        test_rows_crossing(1'b0);
      end
      "ring_reset": test_ring_reset();
      "ring": begin
        test_ring();
        test_status_clear();
        test_address_error();
      end
      "gates":      test_gates();
      "workload":   test_workload();
      "vectors":    test_vectors();
      "rows_crossing": test_rows_crossing(1'b1);
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
