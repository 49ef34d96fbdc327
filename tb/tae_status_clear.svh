// ============================================================================
// tae_status_clear.svh
// STATUS clear run, included in the testbench
// ============================================================================

  // ==========================================================================
  // Checks of the run
  // ==========================================================================

  // Failures of this run are counted apart and added at its end, so that one
  // failing case does not stop the cases after it.
  int      clear_errors      = 0;
  int      clear_checks      = 0;
  int      load_error_delay  = -1;
  int      bias_error_delay  = -1;

  // Ring edges from a change in the core to the first read that can see it
  // (interface specification, Section 5.2)
  localparam int READ_LAG_EDGES = 3;

  function automatic void clear_fail(string label, string message);
    clear_errors++;
    $display("ERROR: %0.1f ns status_clear: %s: %s", $realtime, label, message);
  endfunction

  function automatic logic [15:0] expected_status();
    return {12'd0, expect_address_error, expect_bias_error, expect_load_error, 1'b0};
  endfunction

  function automatic void compare_status(string label, logic [15:0] value, logic [15:0] expected);
    clear_checks++;
    if (value !== expected)
      clear_fail(label, $sformatf("STATUS reads %h, expected %h", value, expected));
    else
      $display("status_clear: %s: STATUS %h as expected", label, value);
  endfunction

  task automatic expect_status(string label);
    logic [15:0] value;
    #300;
    u_ring.read(REG_STATUS, value);
    compare_status(label, value, expected_status());
  endtask

  // ==========================================================================
  // Clock edge arithmetic
  // ==========================================================================

  // Index (as counted by cycle) of the count-th clk edge after a future time.
  // The count is exact at any clk period, provided that the time does not
  // fall on a clk edge: a ring edge and a clk edge in the same time step
  // leave the order of the two domains' updates to the simulator, and any
  // other pair of time steps orders them. The time is a ring edge (or a
  // whole number of ring periods after one), so the check is that the ring
  // edge and the nearest clk edge lie at least EDGE_APART_PS apart, one step
  // of the bench's time precision. clk_period_ns is the period measured
  // between the last two clk edges, so the grid is the one that the clock
  // really runs on (1.066 ns at the bench's default of 1.0666 ns, whose
  // halves round to 533 ps). The condition holds at 1.0666 ns and at 0.9375
  // ns: their half periods round to an odd number of ps, so every clk
  // rising edge falls on an odd ps, and every ring edge on an even one. It
  // suffices in zero-delay runs, RTL and netlists alike; with cell delays
  // the edges would need the flops' clock-to-output apart as well. A case
  // whose edge fails it is counted as a failure of this run.
  localparam longint EDGE_APART_PS = 1;

  function automatic longint edge_after(realtime time_ns, int count);
    longint period_ps;
    longint offset_ps;
    longint phase_ps;
    period_ps = longint'(clk_period_ns * 1000.0);
    offset_ps = longint'((time_ns - clk_edge_ns) * 1000.0);
    phase_ps  = offset_ps % period_ps;
    if (phase_ps < EDGE_APART_PS || period_ps - phase_ps < EDGE_APART_PS)
      clear_fail("edge arithmetic",
                 $sformatf("ring edge at %0.3f ns lies %0d ps from a clk edge (period %0d ps); the count needs them %0d ps apart",
                           time_ns, phase_ps < period_ps - phase_ps ? phase_ps : period_ps - phase_ps,
                           period_ps, EDGE_APART_PS));
    return cycle + offset_ps / period_ps + longint'(count);
  endfunction

  // Core edge on which the clear of a write is applied, for the data word's
  // ring edge (interface specification, Section 5.4)
  function automatic longint apply_edge(realtime data_edge_ns);
    return edge_after(data_edge_ns + 3.0 * RING_PERIOD_NS, 3);
  endfunction

  // ==========================================================================
  // Framing errors
  // ==========================================================================

  // One reserved beat between rows sets the load framing error. It is offered
  // so that it transfers on the given clk edge: the stream's wake takes one
  // edge while the stream is idle, and none while tready is still 1.
  task automatic place_reserved_beat(longint target, string label);
    wait (load_queued == 0 && !load_busy);
    if (cycle >= target - 2) begin
      clear_fail(label, $sformatf("reserved beat for clk edge %0d placed too late", target));
      return;
    end
    while (cycle < target - 2)
      next_cycle();
    if (s_load_tready === 1'b1)
      next_cycle();
    s_load_tdata  = junk512(load_random);
    s_load_tuser  = {1'(next_random(load_random)), 3'd5 + 3'(next_random(load_random) % 3)};
    s_load_tlast  = 1'(next_random(load_random));
    s_load_tvalid = 1'b1;
    do
      @(posedge clk);
    while (s_load_tready !== 1'b1);
    #(drive_ns);
    load_idle();
    if (cycle != target)
      clear_fail(label, $sformatf("reserved beat transferred on clk edge %0d, planned %0d", cycle,
                                  target));
    expect_load_error = 1'b1;
  endtask

  task automatic provoke_load_error();
    wait (load_queued == 0 && !load_busy);
    place_reserved_beat(cycle + 4, "load error");
    repeat (8) next_cycle();
  endtask

  // A bias header with s_bias_tlast at 1 on a row of several beats
  task automatic provoke_bias_error();
    row_t row;
    row = new_row(0, 3, 2);
    row.bad_bias_tlast = 1'b1;
    push_row(row);
    wait_idle();
    expect_bias_error = 1'b1;
  endtask

  // A one-query row whose bias header, with s_bias_tlast at 1, transfers on
  // a given clk edge. The load side of the row is taken first. The bias
  // beats are driven here, with s_bias_tlast at 1 on the last beat as well,
  // so that the header is the row's only framing error.
  row_t held_row;

  task automatic hold_bias_row();
    held_row = new_row(0, 1, 1);
    load_queue.push_back(held_row);
    load_queued++;
    rows_pushed++;
    while (load_queued > 0 || load_busy)
      next_cycle();
    repeat (8) next_cycle();
  endtask

  task automatic release_bias_header(longint target, string label);
    logic [127:0] data;
    if (cycle >= target - 1) begin
      clear_fail(label, $sformatf("bias header for clk edge %0d placed too late", target));
      target = cycle + 2;
    end
    while (cycle < target - 1)
      next_cycle();
    data = {next_random(bias_random), next_random(bias_random), next_random(bias_random),
            header_word(held_row)};
    bias_beat(data, 1'b1, 1'b1);
    if (cycle != target)
      clear_fail(label, $sformatf("bias header transferred on clk edge %0d, planned %0d", cycle,
                                  target));
    expect_bias_error = 1'b1;

    for (int head = 0; head < HEADS; head++) begin
      for (int lane = 0; lane < 16; lane++)
        data[8 * lane +: 8] = (lane == 0) ? bias_element(held_row, head, 0, 0)
                                          : junk_byte(held_row, head, 0, lane);
      bias_beat(data, 1'b0, head == HEADS - 1);
    end
  endtask

  task automatic provoke_both_errors(string label);
    provoke_load_error();
    provoke_bias_error();
    expect_status(label);
  endtask

  // Both bits start at 0 after a core reset, and the load stream is idle
  // again once the fetch has completed.
  task automatic status_reset();
    quiet_core_reset();
    repeat (60) next_cycle();
  endtask

  // ==========================================================================
  // Ring sequences
  // ==========================================================================

  function automatic logic [15:0] read_command(logic [7:0] address);
    return u_ring.command(0, 0, address);
  endfunction

  function automatic logic [15:0] write_command(logic [7:0] address);
    return u_ring.command(1, 0, address);
  endfunction

  // Words go out from the next ring edge on. Word i reaches the node on the
  // edge at ring_base_ns + 10 ns * (i + 1).
  realtime ring_base_ns = 0.0;

  task automatic ring_start();
    while (load_header_pending)
      u_ring.align();
    u_ring.settle();
    ring_base_ns = u_ring.last_edge_ns;
  endtask

  function automatic realtime word_edge(int index);
    return ring_base_ns + RING_PERIOD_NS * (index + 1);
  endfunction

  // Settings written inside a sequence, with the header wait of a ring write
  task automatic note_sequence_write(logic [7:0] address, logic [15:0] value, int index);
    note_write(address, value);
    settings_change_ns = word_edge(index);
    header_gate_ns     = word_edge(index) + 110.0;
  endtask

  function automatic void check_reply(string label, logic [15:0] words [$], logic [15:0] replies [$],
                                      int index);
    if (replies[index] !== (words[index] | 16'h2000))
      clear_fail(label, $sformatf("command word %0d returned as %h", index, replies[index]));
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic clear_single_bits();
    status_reset();
    provoke_both_errors("both errors set");
    ring_write(REG_STATUS, 16'h0002);
    expect_load_error = 1'b0;
    expect_status("write of 0x0002 clears bit 1 alone");
    ring_write(REG_STATUS, 16'h0004);
    expect_bias_error = 1'b0;
    expect_status("write of 0x0004 clears bit 2");

    provoke_both_errors("both errors set again");
    ring_write(REG_STATUS, 16'h0004);
    expect_bias_error = 1'b0;
    expect_status("write of 0x0004 clears bit 2 alone");
    ring_write(REG_STATUS, 16'h0002);
    expect_load_error = 1'b0;
    expect_status("write of 0x0002 clears bit 1");

    provoke_both_errors("both errors set for a joint clear");
    ring_write(REG_STATUS, 16'h0006);
    expect_load_error = 1'b0;
    expect_bias_error = 1'b0;
    expect_status("write of 0x0006 clears both bits");
  endtask

  task automatic clear_ignored_bits();
    provoke_both_errors("both errors set for ignored bits");
    ring_write(REG_STATUS, 16'hFFF9);
    expect_status("write of 0xFFF9 changes nothing");
    ring_write(REG_STATUS, 16'h0001);
    expect_status("write of 0x0001 changes nothing");
    ring_write(REG_STATUS, 16'h0000);
    expect_status("write of 0x0000 changes nothing");
    ring_write(REG_STATUS, 16'hFFFB);
    expect_load_error = 1'b0;
    expect_status("write of 0xFFFB clears bit 1 alone");
    ring_write(REG_STATUS, 16'hFFFD);
    expect_bias_error = 1'b0;
    expect_status("write of 0xFFFD clears bit 2");

    // A write with bits 1 and 2 at 0 leaves no clear behind for a later copy
    ring_write(REG_STATUS, 16'hFFF9);
    #300;
    provoke_both_errors("errors after a write of 0xFFF9");
    ring_write(REG_CONTROL, ring_control);
    expect_status("settings write after a write of 0xFFF9");
    ring_write(REG_STATUS, 16'h0006);
    expect_load_error = 1'b0;
    expect_bias_error = 1'b0;
    expect_status("write of 0x0006 after the settings write");
  endtask

  // The edge on which a reserved beat sets its error bit is not stated, and
  // the read lag of Section 5.2 is stated only to within a ring cycle. The
  // delay is therefore measured against busy, which falls on the edge on
  // which the last result beat of an idle engine leaves and reaches the ring
  // through the same path as the error bits. Each probe places its event the
  // given number of clk edges before the last clk edge ahead of a fixed ring
  // edge, and a read shows whether the change got through before it.
  bit result_override = 1'b0;
  bit result_ready    = 1'b0;

  // Runs after the result sink in every cycle
  task automatic drive_result_ready();
    forever begin
      @(posedge clk);
      #(drive_ns + 0.05);
      if (result_override)
        m_res_tready = result_ready;
    end
  endtask

  function automatic longint probe_edge();
    return edge_after(word_edge(6) - (READ_LAG_EDGES - 1) * RING_PERIOD_NS, 1) - 1;
  endfunction

  // The last result beat of a one-query row is held and leaves on the
  // target edge
  task automatic release_last_result(longint target, int beats_before);
    while (cycle < target - 1)
      next_cycle();
    result_ready = 1'b1;
    next_cycle();
    result_ready = 1'b0;
    if (u_score.beats_checked != beats_before + 20)
      clear_fail("path measurement", $sformatf("last result beat did not leave on clk edge %0d",
                                                target));
  endtask

  task automatic probe_busy(int distance, output bit seen);
    logic [15:0] words   [$];
    logic [15:0] replies [$];
    int          beats_before;

    status_reset();
    beats_before    = u_score.beats_checked;
    result_ready    = 1'b0;
    result_override = 1'b1;
    push_row(new_row(0, 1, 1));
    while (u_score.beats_checked < beats_before + 19) begin
      result_ready = 1'b1;
      next_cycle();
    end
    result_ready = 1'b0;
    while (m_res_tvalid !== 1'b1)
      next_cycle();

    words = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, read_command(REG_STATUS),
              16'(u_ring.next_junk())};
    ring_start();
    fork
      u_ring.exchange(words, replies);
      release_last_result(probe_edge() - distance, beats_before);
    join
    result_override = 1'b0;
    check_reply("path measurement", words, replies, 5);
    seen = (replies[6][0] === 1'b0);
    wait_idle();
  endtask

  task automatic probe_load_error(int distance, output bit seen);
    logic [15:0] words   [$];
    logic [15:0] replies [$];

    status_reset();
    words = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, read_command(REG_STATUS),
              16'(u_ring.next_junk())};
    ring_start();
    fork
      u_ring.exchange(words, replies);
      place_reserved_beat(probe_edge() - distance, "path measurement");
    join
    check_reply("path measurement", words, replies, 5);
    seen = (replies[6][1] === 1'b1);
  endtask

  task automatic probe_bias_error(int distance, output bit seen);
    logic [15:0] words   [$];
    logic [15:0] replies [$];

    status_reset();
    hold_bias_row();
    words = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, read_command(REG_STATUS),
              16'(u_ring.next_junk())};
    ring_start();
    fork
      u_ring.exchange(words, replies);
      release_bias_header(probe_edge() - distance, "path measurement");
    join
    check_reply("path measurement", words, replies, 5);
    seen = (replies[6][2] === 1'b1);
    wait_idle();
  endtask

  task automatic measure_load_error_delay();
    int busy_distance;
    int error_distance;
    int bias_distance;
    bit seen;

    busy_distance = -1;
    for (int distance = 0; distance < 16 && busy_distance < 0; distance++) begin
      probe_busy(distance, seen);
      if (seen)
        busy_distance = distance;
    end
    error_distance = -1;
    for (int distance = 0; distance < 24 && error_distance < 0; distance++) begin
      probe_load_error(distance, seen);
      if (seen)
        error_distance = distance;
    end
    bias_distance = -1;
    for (int distance = 0; distance < 24 && bias_distance < 0; distance++) begin
      probe_bias_error(distance, seen);
      if (seen)
        bias_distance = distance;
    end
    $display("status_clear: seen from %0d (busy fall), %0d (load error) and %0d (bias error) clk edges ahead of the last clk edge before the ring edge",
             busy_distance, error_distance, bias_distance);
    load_error_delay = error_distance - busy_distance;
    bias_error_delay = bias_distance - busy_distance;
    if (busy_distance < 0 || error_distance < 0 || bias_distance < 0 || load_error_delay < 0
        || bias_error_delay < 0) begin
      clear_fail("path measurement", "no delay found for the framing errors");
      load_error_delay = 2;
      bias_error_delay = 2;
    end
    $display("status_clear: load framing error set on clk edge %0d after the reserved beat's transfer",
             load_error_delay);
    $display("status_clear: bias framing error set on clk edge %0d after the bias header's transfer",
             bias_error_delay);
  endtask

  // Error beats around the apply edge, with the bit at 0 and at 1 before
  task automatic clear_meets_error();
    logic [15:0] words   [$];
    logic [15:0] replies [$];
    longint      apply;
    longint      ring_edge;
    int          first_kept;

    measure_load_error_delay();
    for (int preset = 0; preset < 2; preset++) begin
      first_kept = 99;
      for (int offset = -3; offset <= 2; offset++) begin
        string label;
        label = $sformatf("load error on apply edge %0d, bit %0d before", offset, preset);
        status_reset();
        if (preset == 1)
          provoke_load_error();
        words = '{write_command(REG_STATUS), 16'h0002};
        ring_start();
        apply = apply_edge(word_edge(1));
        ring_edge = edge_after(word_edge(1), 1);
        fork
          u_ring.exchange(words, replies);
          place_reserved_beat(apply + offset - load_error_delay, label);
        join
        check_reply(label, words, replies, 0);
        if (offset == 0)
          $display("status_clear: stated apply edge is clk edge %0d after the data word's ring edge",
                   apply - ring_edge + 1);
        expect_load_error = (offset >= 0);
        #300;
        begin
          logic [15:0] value;
          u_ring.read(REG_STATUS, value);
          compare_status(label, value, expected_status());
          if (value[1] === 1'b1 && first_kept == 99)
            first_kept = offset;
        end
        if (offset == 0) begin
          ring_write(REG_STATUS, 16'h0002);
          expect_load_error = 1'b0;
          expect_status("later write clears the error that stayed");
        end
      end
      $display("status_clear: bit %0d before: first error kept on the stated apply edge %0d",
               preset, first_kept);
    end

    // Bias error on the edges around the apply edge, with the bit at 0
    for (int offset = -2; offset <= 1; offset++) begin
      string label;
      label = $sformatf("bias error on apply edge %0d", offset);
      status_reset();
      hold_bias_row();
      words = '{write_command(REG_STATUS), 16'h0004};
      ring_start();
      apply = apply_edge(word_edge(1));
      fork
        u_ring.exchange(words, replies);
        release_bias_header(apply + offset - bias_error_delay, label);
      join
      check_reply(label, words, replies, 0);
      wait_idle();
      expect_bias_error = (offset >= 0);
      expect_status(label);
    end
  endtask

  // A clear of bits at 0 changes nothing, and later errors stay set
  task automatic clear_of_zero_bits();
    status_reset();
    ring_write(REG_STATUS, 16'h0006);
    expect_status("clear while both bits are 0");
    provoke_both_errors("errors after a clear of 0 bits stay set");
    write_settings(1'b1, 16'h1000, 8'h40);
    expect_status("settings writes after the clear of 0 bits");
  endtask

  // A settings write after the STATUS write and before the clear is taken.
  // Its data word arrives two or three ring edges after that of the clear.
  // A load error set on the clk edge after the fourth ring edge must survive
  // any handshake that the settings write starts.
  task automatic clear_with_settings_write(logic [7:0] address, logic [15:0] value, int gap);
    logic [15:0] words   [$];
    logic [15:0] replies [$];
    string       label;
    int          read_index;
    longint      target;
    label = $sformatf("clear, then write of 0x%02h %0d ring edges later", address, gap);

    status_reset();
    provoke_both_errors($sformatf("errors before %s", label));
    words = '{write_command(REG_STATUS), 16'h0006};
    repeat (gap - 2)
      words.push_back(16'h0000);
    words.push_back(write_command(address));
    words.push_back(value);
    while (words.size() < 6)
      words.push_back(16'h0000);
    words.push_back(read_command(REG_STATUS));
    words.push_back(16'(u_ring.next_junk()));
    read_index = 7;

    settings_busy++;
    ring_start();
    target = edge_after(word_edge(1) + 4.0 * RING_PERIOD_NS, 2);
    fork
      u_ring.exchange(words, replies);
      place_reserved_beat(target - load_error_delay, label);
    join
    note_sequence_write(address, value, gap + 1);
    settings_busy--;

    check_reply(label, words, replies, 0);
    check_reply(label, words, replies, gap);
    compare_status($sformatf("%s: read on the sixth ring edge", label), replies[read_index],
                   16'h0000);
    expect_load_error = 1'b1;
    expect_bias_error = 1'b0;
    expect_status($sformatf("%s: later load error kept", label));

    // The next row runs with the new setting
    push_row(new_row(address[0], 9, 3));
    wait_idle();
    check_registers();
  endtask

  task automatic clear_twice(int gap);
    logic [15:0] words   [$];
    logic [15:0] replies [$];
    string       label;
    longint      target;
    label = $sformatf("clears of bit 1 and bit 2, %0d ring edges apart", gap);

    status_reset();
    provoke_both_errors($sformatf("errors before %s", label));
    words = '{write_command(REG_STATUS), 16'h0002};
    repeat (gap - 2)
      words.push_back(16'h0000);
    words.push_back(write_command(REG_STATUS));
    words.push_back(16'h0004);
    while (words.size() < 6)
      words.push_back(16'h0000);
    words.push_back(read_command(REG_STATUS));
    words.push_back(16'(u_ring.next_junk()));

    ring_start();
    target = edge_after(word_edge(1) + 4.0 * RING_PERIOD_NS, 2);
    fork
      u_ring.exchange(words, replies);
      place_reserved_beat(target - load_error_delay, label);
    join
    check_reply(label, words, replies, 0);
    check_reply(label, words, replies, gap);

    // The second write of gap 3 lands on the edge of the shadow load, which
    // is the third ring edge after the first data word, so its clear waits
    // for the next handshake.
    compare_status($sformatf("%s: read on the sixth ring edge", label), replies[7],
                   (gap == 3) ? 16'h0004 : 16'h0000);
    expect_load_error = 1'b1;
    expect_bias_error = 1'b0;
    expect_status($sformatf("%s: each clear applied once", label));
  endtask

  // Errors set after a clear was applied survive later settings writes, a
  // core reset's fetch and the settings writes after it
  task automatic clear_then_later_copies();
    status_reset();
    provoke_both_errors("errors before a clear and later copies");
    ring_write(REG_STATUS, 16'h0006);
    expect_load_error = 1'b0;
    expect_bias_error = 1'b0;
    expect_status("clear before later copies");
    provoke_both_errors("errors after the clear was applied");
    write_settings(1'b0, 16'h2345, 8'h21);
    expect_status("settings writes after the clear");
    push_row(new_row(1, 7, 2));
    wait_idle();
    expect_status("row after the settings writes");

    quiet_core_reset();
    repeat (60) next_cycle();
    expect_status("core reset after the clear");
    provoke_both_errors("errors after the fetch");
    write_settings(1'b1, 16'h1000, 8'h40);
    expect_status("settings writes after the fetch");
  endtask

  // rst_n falls a given time after the data word of a clear of both bits
  task automatic clear_across_core_reset(realtime fall_ns);
    logic [15:0] words   [$];
    logic [15:0] replies [$];
    string       label;
    label = $sformatf("core reset %0.1f ns after the clear's data word", fall_ns);

    status_reset();
    provoke_both_errors($sformatf("errors before %s", label));
    words = '{write_command(REG_STATUS), 16'h0006};
    ring_start();
    fork
      u_ring.exchange(words, replies);
      begin
        #(word_edge(1) + fall_ns - $realtime);
        rst_n = 1'b0;
        expect_load_error = 1'b0;
        expect_bias_error = 1'b0;
        repeat (4) next_cycle();
        core_settings = ring_settings();
        #(0.2 * period_ns) rst_n = 1'b1;
      end
    join
    check_reply(label, words, replies, 0);
    repeat (60) next_cycle();
    expect_status(label);
    provoke_both_errors($sformatf("errors after %s", label));
    ring_write(REG_CONTROL, ring_control);
    expect_status($sformatf("settings write after %s", label));
  endtask

  // ring_rst_n falls a given time after the data word of a clear of both
  // bits. The settings are at their reset values, so the core's copy is the
  // same whichever handshake the ring reset cuts.
  task automatic clear_across_ring_reset(realtime fall_ns, bit loaded);
    logic [15:0] words   [$];
    logic [15:0] replies [$];
    string       label;
    label = $sformatf("ring reset %0.1f ns after the clear's data word", fall_ns);

    write_settings(1'b1, 16'h1000, 8'h40);
    status_reset();
    provoke_both_errors($sformatf("errors before %s", label));
    words = '{write_command(REG_STATUS), 16'h0006};
    ring_start();
    fork
      u_ring.exchange(words, replies);
      begin
        #(word_edge(1) + fall_ns - $realtime);
        ring_rst_n = 1'b0;
      end
    join
    ring_control     = 16'h0001;
    ring_score_scale = 16'h1000;
    ring_bias_scale  = 16'h0040;
    repeat (4) @(posedge ring_clk);
    #4.1 ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    if (loaded) begin
      expect_load_error = 1'b0;
      expect_bias_error = 1'b0;
    end
    expect_status(loaded ? $sformatf("%s, after the shadow load: clear applied", label)
                         : $sformatf("%s, before the shadow load: clear dropped", label));
    check_registers();
    ring_write(REG_STATUS, 16'h0006);
    expect_load_error = 1'b0;
    expect_bias_error = 1'b0;
    expect_status($sformatf("write after %s", label));
  endtask

  // Reads of STATUS whose data words arrive 2 to 8 ring edges after the
  // clear's data word, on even and odd edges in two passes
  task automatic clear_read_lag();
    logic [15:0] words   [$];
    logic [15:0] replies [$];
    logic [15:0] seen    [9];
    int          first_clear;

    for (int pass = 0; pass < 2; pass++) begin
      status_reset();
      provoke_both_errors($sformatf("errors before read lag pass %0d", pass));
      words = '{write_command(REG_STATUS), 16'h0006};
      if (pass == 1)
        words.push_back(16'h0000);
      while (words.size() < 9) begin
        words.push_back(read_command(REG_STATUS));
        words.push_back(16'(u_ring.next_junk()));
      end
      ring_start();
      u_ring.exchange(words, replies);
      check_reply("read lag", words, replies, 0);
      for (int index = 3 + pass; index < words.size(); index += 2) begin
        check_reply("read lag", words, replies, index - 1);
        seen[index - 1] = replies[index];
      end
      expect_load_error = 1'b0;
      expect_bias_error = 1'b0;
    end

    first_clear = 99;
    for (int distance = 2; distance <= 8; distance++) begin
      $display("status_clear: read lag: read on ring edge %0d after the write's data word returns %h",
               distance, seen[distance]);
      if (seen[distance] === 16'h0000 && first_clear == 99)
        first_clear = distance;
      if (distance <= 4)
        compare_status($sformatf("read on ring edge %0d after the clear", distance), seen[distance],
                       16'h0006);
      if (distance >= 6)
        compare_status($sformatf("read on ring edge %0d after the clear", distance), seen[distance],
                       16'h0000);
    end
    $display("status_clear: read lag: first read of 0 on ring edge %0d after the write's data word",
             first_clear);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic test_status_clear();
    fork
      drive_result_ready();
    join_none

    clear_read_lag();
    clear_single_bits();
    clear_ignored_bits();
    clear_meets_error();
    clear_of_zero_bits();
    clear_with_settings_write(REG_CONTROL, 16'h0000, 2);
    clear_with_settings_write(REG_SCORE_SCALE, 16'h2C5A, 2);
    clear_with_settings_write(REG_BIAS_SCALE, 16'h0033, 2);
    clear_with_settings_write(REG_CONTROL, 16'h0001, 3);
    clear_with_settings_write(REG_SCORE_SCALE, 16'h1000, 3);
    clear_with_settings_write(REG_BIAS_SCALE, 16'h0040, 3);
    clear_twice(2);
    clear_twice(3);
    clear_then_later_copies();
    clear_across_core_reset(5.0);
    clear_across_core_reset(25.0);
    clear_across_core_reset(31.5);
    clear_across_ring_reset(15.0, 1'b0);
    clear_across_ring_reset(31.0, 1'b1);

    $display("status_clear: %0d checks, %0d failed", clear_checks, clear_errors);
    tb_errors += clear_errors;
  endtask
