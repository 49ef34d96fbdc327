// ============================================================================
// tae_rows_crossing.svh
// Reads of ROWS across core resets, included in the testbench
// ============================================================================

  // A core reset returns ROWS to 0 on the second clk edge after rst_n falls
  // (interface specification, Section 6.1). A change of ROWS reaches a read
  // whose data word arrives at the node on the fourth ring_clk edge after
  // it, or on the fifth when the change falls within a synchronizer's setup
  // window of a ring_clk edge (Section 5.2), and a read during the change
  // returns the old or the new count (Section 7).
  //
  // Each trial brings ROWS to five (Gray code 0111, so that the reset
  // changes three bits on one edge), moves the ring clock's phase so that
  // the clearing clk edge lies a chosen time before a ring_clk edge R, and
  // reads ROWS on every other ring edge across R. Reads on R + 2 edges or
  // earlier must return five, reads on R + 4 or later 0, and the read on
  // R + 3 returns 0 unless the change fell within the setup window, where
  // it may return five. Every read must return five or 0.
  //
  // With the design's synchronizer, every sample is clean and the trials
  // check the read timing. The synchronizer model of the crossing run
  // (tb/tae_sync_model.sv, +crossing_window_ps=N) resolves a bit that
  // changed within N ps before a ring_clk edge to its old or its new value
  // at random, so that trials whose change falls inside that window see
  // the synchronizers resolve one edge differently.

  localparam int ROWS_TRIAL_ROWS  = 5;
  localparam int ROWS_TRIAL_READS = 8;

  // Failures of these trials are counted apart and added at the end, so
  // that one failing trial does not stop the trials after it.
  int rows_errors        = 0;
  int rows_checks        = 0;
  int rows_mixed         = 0;
  int crossing_window_ps = 0;

  function automatic void rows_fail(string label, string message);
    rows_errors++;
    $display("ERROR: %0.1f ns rows_crossing: %s: %s", $realtime, label, message);
  endfunction

  // Phase of a time after the last clk edge, in ps, on the clock's measured
  // period
  function automatic longint clk_phase_ps(realtime time_ns);
    longint period_ps;
    longint offset_ps;
    period_ps = longint'(clk_period_ns * 1000.0);
    offset_ps = longint'((time_ns - clk_edge_ns) * 1000.0);
    return ((offset_ps % period_ps) + period_ps) % period_ps;
  endfunction

  task automatic rows_reset_trial(int trial, int change_ps, bit odd);
    logic [15:0] words   [$];
    logic [15:0] replies [$];
    logic [15:0] value;
    longint      period_ps;
    longint      stretch_ps;
    longint      phase_ps;
    int          first;
    int          reset_index;
    int          old_rows;
    int          distance;
    bit          window_hit;
    bit          seen_zero;
    realtime     reset_edge_ns;
    realtime     clear_ns;
    string       label;

    label = $sformatf("trial %0d, ROWS cleared %0d ps before a ring_clk edge, reads on %0s edges",
                      trial, change_ps, odd ? "odd" : "even");
    window_hit = change_ps < crossing_window_ps;

    // ROWS to five, one row at a time: the bias stream of one-query rows
    // can run more rows ahead than the scoreboard has slots
    for (int row = 0; row < ROWS_TRIAL_ROWS; row++) begin
      push_row(new_row(0, 1, 1));
      wait_idle();
    end
    old_rows = u_score.rows_since_reset;
    #300;
    u_ring.read(REG_ROWS, value);
    rows_checks++;
    if (value !== 16'(old_rows))
      rows_fail(label, $sformatf("ROWS reads %h before the reset, expected %h", value, 16'(old_rows)));

    // One longer low phase of ring_clk puts R, the edge on which the data
    // word after the seventh read word arrives, change_ps after a clk edge.
    // The ring edge lies on an even ps and the clk edge on an odd one, so
    // the stretch is even and keeps the ring edges on even ps. The stretch
    // acts on the ring edge after the next one, and the words start two
    // edges later.
    reset_index = 7;
    u_ring.align();
    period_ps  = longint'(clk_period_ns * 1000.0);
    phase_ps   = clk_phase_ps(u_ring.last_edge_ns + RING_PERIOD_NS * (reset_index + 3));
    stretch_ps = ((longint'(change_ps) - phase_ps) % period_ps + period_ps) % period_ps;
    ring_stretch_ns = real'(stretch_ps) / 1000.0;
    repeat (2) u_ring.align();

    // Reads of ROWS, with their data words on even or odd ring edges
    words.delete();
    if (odd)
      words.push_back(16'h0000);
    for (int read = 0; read < ROWS_TRIAL_READS; read++) begin
      words.push_back(read_command(REG_ROWS));
      words.push_back(16'(u_ring.next_junk()));
    end
    first = odd ? 1 : 0;
    ring_start();
    if (clk_phase_ps(word_edge(reset_index)) != longint'(change_ps)) begin
      rows_fail(label, $sformatf("ring edge R lies %0d ps after a clk edge, not %0d (stretch %0d ps)",
                                 clk_phase_ps(word_edge(reset_index)), change_ps, stretch_ps));
      return;
    end
    reset_edge_ns = word_edge(reset_index);
    clear_ns      = reset_edge_ns - real'(change_ps) / 1000.0;

    fork
      u_ring.exchange(words, replies);
      begin
        // The clearing edge is the second clk edge after rst_n falls
        #(clear_ns - 1.5 * clk_period_ns - $realtime);
        rst_n = 1'b0;
        expect_load_error = 1'b0;
        expect_bias_error = 1'b0;
        repeat (4) next_cycle();
        core_settings = ring_settings();
        #(0.2 * period_ns) rst_n = 1'b1;
      end
    join

    seen_zero = 1'b0;
    for (int read = 0; read < ROWS_TRIAL_READS; read++) begin
      value    = replies[first + 2 * read + 1];
      distance = first + 2 * read + 1 - reset_index;
      rows_checks++;
      if (replies[first + 2 * read] !== (words[first + 2 * read] | 16'h2000))
        rows_fail(label, $sformatf("command word of read %0d returned as %h", read,
                                   replies[first + 2 * read]));
      $display("rows_crossing: %s: read on R %0s %0d returns %h", label, distance < 0 ? "-" : "+",
               distance < 0 ? -distance : distance, value);
      if (value !== 16'(old_rows) && value !== 16'h0000) begin
        rows_mixed++;
        rows_fail(label, $sformatf("read on R %0s %0d returns %h, neither the old count %h nor 0",
                                   distance < 0 ? "-" : "+", distance < 0 ? -distance : distance,
                                   value, 16'(old_rows)));
      end else if (distance <= 2 && value !== 16'(old_rows)) begin
        rows_fail(label, $sformatf("read on R %0s %0d returns %h, expected the old count %h",
                                   distance < 0 ? "-" : "+", distance < 0 ? -distance : distance,
                                   value, 16'(old_rows)));
      end else if ((distance >= 4 || distance == 3 && !window_hit) && value !== 16'h0000) begin
        rows_fail(label, $sformatf("read on R + %0d returns %h, expected 0", distance, value));
      end else if (seen_zero && value !== 16'h0000) begin
        rows_fail(label, $sformatf("read on R + %0d returns %h after a read of 0", distance, value));
      end
      if (value === 16'h0000)
        seen_zero = 1'b1;
    end

    repeat (60) next_cycle();
  endtask

  // Clearing edges within the model's window, 1 to 49 ps before the ring
  // edge, and outside it, on both read parities. The core reset run takes
  // four trials and the crossing run all.
  task automatic test_rows_crossing(bit all_phases);
    int trial;
    int phases [$];
    void'($value$plusargs("crossing_window_ps=%d", crossing_window_ps));
    sink_mode    = SINK_ALWAYS;
    load_gap_pct = 0;
    bias_gap_pct = 0;
    if (all_phases) begin
      for (int change_ps = 1; change_ps < 50; change_ps += 4)
        phases.push_back(change_ps);
      phases.push_back(75);
      phases.push_back(313);
      phases.push_back(625);
    end else begin
      phases = '{25, 469};
    end
    trial = 0;
    foreach (phases[index]) begin
      for (int odd = 0; odd < 2; odd++) begin
        rows_reset_trial(trial, phases[index], odd[0]);
        trial++;
      end
    end
    $display("rows_crossing: %0d trials, window %0d ps, %0d checks, %0d failed, %0d mixed counts",
             trial, crossing_window_ps, rows_checks, rows_errors, rows_mixed);
    tb_errors += rows_errors;
    check_counters();
    check_registers();
  endtask
