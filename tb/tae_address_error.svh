// ============================================================================
// tae_address_error.svh
// Address error cases of the ring run, included in the testbench
// ============================================================================

  // ==========================================================================
  // Checks of the cases
  // ==========================================================================

  // Failures are counted apart and added at the end of the run, as in the
  // STATUS clear cases, so that every case runs. The checks of the ring
  // test at unused addresses are counted here too.
  int address_errors = 0;
  int address_checks = 0;

  function automatic void address_fail(string label, string message);
    address_errors++;
    $display("ERROR: %0.1f ns address_error: %s: %s", $realtime, label, message);
  endfunction

  function automatic void address_compare(string label, string what, logic [15:0] value,
                                          logic [15:0] expected);
    address_checks++;
    if (value !== expected)
      address_fail(label, $sformatf("%s is %h, expected %h", what, value, expected));
    else
      $display("address_error: %s: %s %h as expected", label, what, value);
  endfunction

  function automatic logic [15:0] address_status();
    return {12'd0, expect_address_error, expect_bias_error, expect_load_error, 1'b0};
  endfunction

  task automatic check_address_status(string label);
    logic [15:0] value;
    u_ring.read(REG_STATUS, value);
    address_compare(label, "STATUS", value, address_status());
  endtask

  // Bits 0 to 2 lag the core by a few ring cycles
  task automatic check_address_status_settled(string label);
    #300;
    check_address_status(label);
  endtask

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  // The write's data has bit 3 at 1, as a clear of STATUS would
  task automatic unused_access(bit write, logic [7:0] address, string label);
    logic [15:0] value;
    if (write) begin
      u_ring.write(address, 16'h0008);
    end else begin
      u_ring.read(address, value);
      address_compare(label, "read data", value, 16'h0000);
    end
    expect_address_error = 1'b1;
  endtask

  // A clear of bit 3 alone starts no handshake, so the core's copy of the
  // settings in the model stays as it is.
  task automatic clear_address_error(string label);
    u_ring.write(REG_STATUS, 16'h0008);
    expect_address_error = 1'b0;
    check_address_status(label);
  endtask

  // Words on consecutive ring edges, each reply checked against its word of
  // the expected list
  task automatic address_sequence(string label, logic [15:0] words [$], logic [15:0] expected [$]);
    logic [15:0] replies [$];
    ring_start();
    u_ring.exchange(words, replies);
    foreach (expected[index])
      address_compare(label, $sformatf("word %0d", index), replies[index], expected[index]);
  endtask

  function automatic logic [15:0] executed(logic [15:0] command_word);
    return command_word | 16'h2000;
  endfunction

  // ring_rst_n falls between ring edges and rises four edges later. The
  // words are sent from the first edge after the rise.
  task automatic ring_reset_then(logic [15:0] words [$], output logic [15:0] replies [$]);
    u_ring.align();
    #3.0 ring_rst_n = 1'b0;
    ring_control         = 16'h0001;
    ring_score_scale     = 16'h1000;
    ring_bias_scale      = 16'h0040;
    expect_address_error = 1'b0;
    repeat (4) @(posedge ring_clk);
    #4.1 ring_rst_n = 1'b1;
    #2.0;
    u_ring.exchange(words, replies);
  endtask

  // ==========================================================================
  // Set
  // ==========================================================================

  task automatic address_set_cases();
    logic [7:0] addresses [$];

    // 0x06 and 0xFF, then each address bit alone and aliases of used
    // addresses in the low bits
    addresses = '{8'h06, 8'hFF, 8'h07, 8'h08, 8'h0C, 8'h0D, 8'h10, 8'h20, 8'h40, 8'h80, 8'h84,
                  8'h85, 8'hFE};
    foreach (addresses[index])
      for (int write = 0; write < 2; write++) begin
        string label;
        string access;
        if (write)
          access = "write";
        else
          access = "read";
        label = $sformatf("%s at 0x%02h", access, addresses[index]);
        unused_access(1'(write), addresses[index], label);
        check_address_status($sformatf("%s sets bit 3", label));
        clear_address_error($sformatf("%s, then a write of 0x0008", label));
      end
    check_registers();
  endtask

  // ==========================================================================
  // Commands that do not set it
  // ==========================================================================

  task automatic address_used_cases();
    logic [15:0] value;

    for (int address = 0; address <= 5; address++)
      u_ring.read(8'(address), value);
    check_address_status("reads of 0x00 to 0x05");

    ring_write(REG_ID, 16'hFFFF);
    ring_write(REG_ROWS, 16'hFFFF);
    check_address_status("writes to ID and ROWS");
    check_registers();
    u_ring.read(REG_ROWS, value);
    address_compare("writes to ID and ROWS", "ROWS", value, 16'(u_score.rows_since_reset));

    ring_write(REG_CONTROL, ring_control);
    ring_write(REG_SCORE_SCALE, ring_score_scale);
    ring_write(REG_BIAS_SCALE, ring_bias_scale);
    check_address_status("writes to CONTROL, SCORE_SCALE and BIAS_SCALE");

    u_ring.write(REG_STATUS, 16'h0000);
    ring_write(REG_STATUS, 16'h0006);
    ring_write(REG_STATUS, 16'hFFFF);
    check_address_status_settled("writes to STATUS");
  endtask

  task automatic address_passed_cases();
    logic [15:0] words    [$];
    logic [15:0] expected [$];

    // Hop count above 0
    words    = '{u_ring.command(0, 1, 8'h06), 16'h1111, u_ring.command(1, 1, 8'hFF), 16'h0008,
                 u_ring.command(0, 31, 8'h80), 16'hFFFF, u_ring.command(1, 2, 8'h07), 16'h5A5A};
    expected = '{u_ring.command(0, 0, 8'h06), 16'h1111, u_ring.command(1, 0, 8'hFF), 16'h0008,
                 u_ring.command(0, 30, 8'h80), 16'hFFFF, u_ring.command(1, 1, 8'h07), 16'h5A5A};
    address_sequence("commands at unused addresses with hop counts 1, 1, 31 and 2", words,
                     expected);
    check_address_status("commands at unused addresses for other nodes");

    // Done at 1, with hop counts 0, 31 and 4
    words    = '{16'hA006, 16'h1234, 16'hE0FF, 16'hFFFF, 16'hBF80, 16'h0008, 16'hE407, 16'h5555};
    address_sequence("done commands at unused addresses", words, words);
    check_address_status("done commands at unused addresses");

    // Words with bit 15 at 0 that follow no command
    words    = '{16'h00FF, 16'h40FF, 16'h6006, 16'h7FFF, 16'h0000};
    address_sequence("plain words", words, words);
    check_address_status("plain words holding unused addresses");

    // The data word of a passed command is a data word, whatever it holds
    words    = '{u_ring.command(0, 3, 8'h06), u_ring.command(0, 0, 8'hFF),
                 u_ring.command(1, 1, 8'h10), u_ring.command(1, 0, 8'h06)};
    expected = '{u_ring.command(0, 2, 8'h06), u_ring.command(0, 0, 8'hFF),
                 u_ring.command(1, 0, 8'h10), u_ring.command(1, 0, 8'h06)};
    address_sequence("passed commands whose data words read as commands", words, expected);
    check_address_status("data words of passed commands");

    // A data word that reads as a command at an unused address
    words    = '{u_ring.command(0, 0, REG_ID), u_ring.command(0, 0, 8'hFF),
                 u_ring.command(0, 0, REG_ROWS), u_ring.command(1, 0, 8'h06)};
    expected = '{executed(u_ring.command(0, 0, REG_ID)), 16'h7AE1,
                 executed(u_ring.command(0, 0, REG_ROWS)), 16'(u_score.rows_since_reset)};
    address_sequence("reads whose data words read as commands", words, expected);
    check_address_status("data words of executed reads");
  endtask

  // ==========================================================================
  // Kept
  // ==========================================================================

  task automatic address_kept_cases();
    logic [15:0] value;
    logic [15:0] words    [$];
    logic [15:0] expected [$];
    string       label;
    label = "bit 3 set by a write at 0x06";

    unused_access(1'b1, 8'h06, label);
    check_address_status(label);

    // STATUS reads leave it
    words    = '{read_command(REG_STATUS), 16'h0000, read_command(REG_STATUS), 16'hFFFF,
                 read_command(REG_STATUS), 16'h0008};
    expected = '{executed(words[0]), 16'h0008, executed(words[2]), 16'h0008, executed(words[4]),
                 16'h0008};
    address_sequence("STATUS reads back to back with bit 3 set", words, expected);

    for (int address = 0; address <= 5; address++)
      u_ring.read(8'(address), value);
    check_address_status("kept through reads of 0x00 to 0x05");

    ring_write(REG_ID, 16'h0000);
    ring_write(REG_ROWS, 16'h0000);
    ring_write(REG_CONTROL, ring_control);
    ring_write(REG_SCORE_SCALE, ring_score_scale);
    ring_write(REG_BIAS_SCALE, ring_bias_scale);
    check_address_status("kept through writes to used addresses");

    // Writes to STATUS with data bit 3 at 0
    u_ring.write(REG_STATUS, 16'h0000);
    check_address_status("kept through a write of 0x0000 to STATUS");
    u_ring.write(REG_STATUS, 16'h0001);
    check_address_status("kept through a write of 0x0001 to STATUS");
    ring_write(REG_STATUS, 16'h0006);
    check_address_status("kept through a write of 0x0006 to STATUS");
    ring_write(REG_STATUS, 16'hFFF7);
    check_address_status_settled("kept through a write of 0xFFF7 to STATUS");

    words    = '{u_ring.command(1, 1, REG_STATUS), 16'h0008, 16'hE004, 16'hFFFF,
                 u_ring.command(1, 7, REG_STATUS), 16'h0008};
    expected = '{u_ring.command(1, 0, REG_STATUS), 16'h0008, 16'hE004, 16'hFFFF,
                 u_ring.command(1, 6, REG_STATUS), 16'h0008};
    address_sequence("clears of STATUS for other nodes", words, expected);
    check_address_status("kept through clears of STATUS passed on");

    unused_access(1'b0, 8'hFF, "a second unused access");
    check_address_status("kept through a second unused access");

    push_row(new_row(0, 9, 3));
    wait_idle();
    check_address_status_settled("kept through a row");

    clear_address_error("write of 0x0008 after the later commands");
  endtask

  // ==========================================================================
  // Clear
  // ==========================================================================

  task automatic address_clear_cases();
    logic [15:0] words    [$];
    logic [15:0] expected [$];

    unused_access(1'b0, 8'h06, "set before a write of 0xFFFF");
    ring_write(REG_STATUS, 16'hFFFF);
    expect_address_error = 1'b0;
    check_address_status_settled("write of 0xFFFF clears bit 3");

    unused_access(1'b1, 8'hFF, "set before a write of 0x0008 to another node");
    words    = '{u_ring.command(1, 1, REG_STATUS), 16'h0008};
    expected = '{u_ring.command(1, 0, REG_STATUS), 16'h0008};
    address_sequence("write of 0x0008 with hop count 1", words, expected);
    check_address_status("write of 0x0008 for another node");
    clear_address_error("write of 0x0008 with hop count 0");

    // A clear of bits 1 to 3 with both framing errors set. The handshake
    // starts with no other in progress, so a read on E2 still returns
    // the framing errors (interface specification, Section 5.4).
    provoke_load_error();
    provoke_bias_error();
    unused_access(1'b0, 8'h40, "set with both framing errors");
    check_address_status_settled("both framing errors and bit 3");
    settings_busy++;
    words    = '{write_command(REG_STATUS), 16'h000E, read_command(REG_STATUS), 16'hFFFF};
    expected = '{executed(words[0]), 16'h000E, executed(words[2]), 16'h0006};
    address_sequence("write of 0x000E, then a read on E2", words, expected);
    note_sequence_write(REG_STATUS, 16'h000E, 1);
    settings_busy--;
    expect_address_error = 1'b0;
    expect_load_error    = 1'b0;
    expect_bias_error    = 1'b0;
    check_address_status_settled("write of 0x000E clears all three bits");

    // Bit 3 alone with both framing errors set
    provoke_load_error();
    provoke_bias_error();
    unused_access(1'b1, 8'h20, "set with both framing errors");
    check_address_status_settled("both framing errors and bit 3, again");
    u_ring.write(REG_STATUS, 16'h0008);
    expect_address_error = 1'b0;
    check_address_status("write of 0x0008 leaves the framing errors");
    check_address_status_settled("framing errors kept after the write of 0x0008");
    ring_write(REG_STATUS, 16'h0006);
    expect_load_error = 1'b0;
    expect_bias_error = 1'b0;
    check_address_status_settled("write of 0x0006 clears the framing errors");
  endtask

  // ==========================================================================
  // Adjacent commands
  // ==========================================================================

  task automatic address_edge_cases();
    logic [15:0] words    [$];
    logic [15:0] expected [$];

    // Set on E0, read on E2
    words    = '{read_command(8'h06), 16'hC3C3, read_command(REG_STATUS), 16'hFFFF};
    expected = '{executed(words[0]), 16'h0000, executed(words[2]), 16'h0008};
    address_sequence("read at 0x06, then a STATUS read on E2", words, expected);
    expect_address_error = 1'b1;
    clear_address_error("clear after a set and a read");

    words    = '{write_command(8'hFF), 16'hFFFF, read_command(REG_STATUS), 16'h0000};
    expected = '{executed(words[0]), 16'hFFFF, executed(words[2]), 16'h0008};
    address_sequence("write at 0xFF, then a STATUS read on E2", words, expected);
    expect_address_error = 1'b1;

    // Clear on E0, read on E2
    words    = '{write_command(REG_STATUS), 16'h0008, read_command(REG_STATUS), 16'hFFFF};
    expected = '{executed(words[0]), 16'h0008, executed(words[2]), 16'h0000};
    address_sequence("clear, then a STATUS read on E2", words, expected);
    expect_address_error = 1'b0;

    // Clear on E0, set on E2, read on E4
    unused_access(1'b0, 8'h80, "set before a clear and a set");
    words    = '{write_command(REG_STATUS), 16'h0008, read_command(8'h07), 16'h1234,
                 read_command(REG_STATUS), 16'h0000};
    expected = '{executed(words[0]), 16'h0008, executed(words[2]), 16'h0000, executed(words[4]),
                 16'h0008};
    address_sequence("clear, then a read at 0x07 on E2, then a STATUS read on E4", words,
                     expected);
    words    = '{write_command(REG_STATUS), 16'h0008, write_command(8'hFE), 16'h0008,
                 read_command(REG_STATUS), 16'h0000};
    expected = '{executed(words[0]), 16'h0008, executed(words[2]), 16'h0008, executed(words[4]),
                 16'h0008};
    address_sequence("clear, then a write at 0xFE on E2, then a STATUS read on E4", words,
                     expected);

    // Set on E0, clear on E2, read on E4
    words    = '{write_command(REG_STATUS), 16'h0008, read_command(8'hFF), 16'h5A5A,
                 write_command(REG_STATUS), 16'h0008, read_command(REG_STATUS), 16'hFFFF};
    expected = '{executed(words[0]), 16'h0008, executed(words[2]), 16'h0000, executed(words[4]),
                 16'h0008, executed(words[6]), 16'h0000};
    address_sequence("read at 0xFF, then a clear on E2, then a STATUS read on E4", words,
                     expected);

    // Set, read, clear, read, set, read on consecutive commands
    words    = '{write_command(8'h06), 16'hFFFF, read_command(REG_STATUS), 16'h0000,
                 write_command(REG_STATUS), 16'h0008, read_command(REG_STATUS), 16'hFFFF,
                 read_command(8'hFF), 16'h0001, read_command(REG_STATUS), 16'h0000};
    expected = '{executed(words[0]), 16'hFFFF, executed(words[2]), 16'h0008, executed(words[4]),
                 16'h0008, executed(words[6]), 16'h0000, executed(words[8]), 16'h0000,
                 executed(words[10]), 16'h0008};
    address_sequence("set, read, clear, read, set and read back to back", words, expected);
    expect_address_error = 1'b1;
    check_address_status("after the back-to-back commands");
    clear_address_error("clear after the back-to-back commands");
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  task automatic address_core_reset_cases();

    // Quiet core reset with both framing errors set
    provoke_load_error();
    provoke_bias_error();
    unused_access(1'b1, 8'hFF, "set before a core reset");
    check_address_status_settled("framing errors and bit 3 before a core reset");
    quiet_core_reset();
    repeat (60) next_cycle();
    check_address_status_settled("core reset keeps bit 3 and clears bits 1 and 2");
    clear_address_error("clear after a core reset");

    // Set and cleared while rst_n is 0, read in the first ring cycle after
    // it rises
    wait_idle();
    next_cycle();
    #(0.3 * period_ns) rst_n = 1'b0;
    expect_load_error = 1'b0;
    expect_bias_error = 1'b0;
    unused_access(1'b0, 8'h06, "read at 0x06 in core reset");
    check_address_status("set in core reset");
    clear_address_error("cleared in core reset");
    unused_access(1'b1, 8'h07, "write at 0x07 in core reset");
    next_cycle();
    core_settings = ring_settings();
    #(0.2 * period_ns) rst_n = 1'b1;
    check_address_status("read in the first ring cycle after the core reset");
    clear_address_error("cleared after the core reset");
    unused_access(1'b1, 8'hFF, "write at 0xFF after the core reset");
    check_address_status("set after the core reset");
    repeat (60) next_cycle();
    check_address_status_settled("kept after the core's fetch");

    // Core reset with results in progress, the bit still set
    push_row(new_row(0, 24, 12));
    while (load_queued > 0 || bias_queued > 0 || load_busy || bias_busy)
      next_cycle();
    repeat (20) next_cycle();
    if (u_score.open_rows == 0)
      address_fail("core reset in mid-row", "the row had ended before the reset");
    #(0.2 * period_ns) rst_n = 1'b0;
    repeat (4) next_cycle();
    core_settings = ring_settings();
    #(0.2 * period_ns) rst_n = 1'b1;
    repeat (60) next_cycle();
    check_address_status_settled("core reset in mid-row keeps bit 3");
    clear_address_error("clear after the core reset in mid-row");
  endtask

  // ==========================================================================
  // Ring reset
  // ==========================================================================

  task automatic address_ring_reset_cases();
    logic [15:0] words    [$];
    logic [15:0] replies  [$];
    logic [15:0] expected [$];

    // Ring reset with a row in progress
    unused_access(1'b1, 8'h06, "set before a ring reset");
    push_row(new_row(1, 40, 12));
    wait_queries(u_score.queries_checked + 2);
    if (u_score.open_rows == 0)
      address_fail("ring reset in mid-row", "the row had ended before the reset");
    words.delete();
    ring_reset_then(words, replies);
    wait_idle();
    check_address_status_settled("ring reset in mid-row clears bit 3");
    check_registers();

    // Commands on the first two edges after the rise are dropped, and the
    // fourth is processed
    unused_access(1'b0, 8'hFF, "set before a second ring reset");
    words    = '{write_command(8'h06), read_command(8'hFF), 16'h0000, read_command(REG_STATUS),
                 16'hFFFF, read_command(8'h07), 16'hFFFF, read_command(REG_STATUS), 16'h0000};
    expected = '{16'h0000, 16'h0000, 16'h0000, executed(words[3]), 16'h0000, executed(words[5]),
                 16'h0000, executed(words[7]), 16'h0008};
    ring_reset_then(words, replies);
    foreach (expected[index])
      address_compare("commands on the edges after a ring reset", $sformatf("word %0d", index),
                      replies[index], expected[index]);
    expect_address_error = 1'b1;
    clear_address_error("clear after the commands on the edges after a ring reset");

    words    = '{16'h0000, 16'h0000, 16'h0000, read_command(8'h06), 16'h1234,
                 read_command(REG_STATUS), 16'hFFFF};
    expected = '{16'h0000, 16'h0000, 16'h0000, executed(words[3]), 16'h0000, executed(words[5]),
                 16'h0008};
    ring_reset_then(words, replies);
    foreach (expected[index])
      address_compare("read at 0x06 on the fourth edge after a ring reset",
                      $sformatf("word %0d", index), replies[index], expected[index]);
    expect_address_error = 1'b1;
    clear_address_error("clear after the read on the fourth edge");

    // A read at 0x06 whose data word arrives on the edge on which a ring
    // reset acts. ring_rst_n is 0 across that edge alone.
    words = '{read_command(8'h06), 16'hFFFF};
    ring_start();
    fork
      u_ring.exchange(words, replies);
      begin
        @(posedge ring_clk);
        #5.0 ring_rst_n = 1'b0;
        @(posedge ring_clk);
        #3.0 ring_rst_n = 1'b1;
      end
    join
    ring_control         = 16'h0001;
    ring_score_scale     = 16'h1000;
    ring_bias_scale      = 16'h0040;
    expect_address_error = 1'b0;
    repeat (2) @(posedge ring_clk);
    check_address_status("read at 0x06 on the edge of a ring reset");
    check_registers();
  endtask

  // ==========================================================================
  // No settings handshake
  // ==========================================================================

  // After a ring reset the core holds settings that differ from the ring
  // domain's, so a row shows whether a write started a handshake.
  task automatic address_no_handshake();
    logic [15:0] words   [$];
    logic [15:0] replies [$];
    int          score_errors;
    string       label;
    label = "write of 0x0008 after a ring reset";

    // The ring reset waits for the handshake of the last settings write,
    // which a ring reset in progress would complete with the reset values
    write_settings(1'b0, 16'h0400, 8'h7F);
    #300;
    words.delete();
    ring_reset_then(words, replies);
    check_registers();
    unused_access(1'b0, 8'h81, label);
    check_address_status($sformatf("%s: bit 3 set", label));
    u_ring.write(REG_STATUS, 16'h0008);
    expect_address_error = 1'b0;
    check_address_status($sformatf("%s: bit 3 cleared", label));

    #300;
    score_errors = u_score.errors;
    push_row(new_row(1, 12, 5));
    wait_idle();
    address_checks++;
    if (u_score.errors != score_errors)
      address_fail(label, "the next row did not run with the core's settings");
    else
      $display("address_error: %s: the next row ran with the core's settings", label);

    // A write with bit 1 at 1 renews the core's copy with the reset values
    label = "write of 0x000A after the write of 0x0008";
    ring_write(REG_STATUS, 16'h000A);
    score_errors = u_score.errors;
    push_row(new_row(0, 12, 5));
    wait_idle();
    address_checks++;
    if (u_score.errors != score_errors)
      address_fail(label, "the next row did not run with the reset values");
    else
      $display("address_error: %s: the next row ran with the reset values", label);
    check_address_status_settled(label);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic test_address_error();
    address_set_cases();
    address_used_cases();
    address_passed_cases();
    address_kept_cases();
    address_clear_cases();
    address_edge_cases();
    address_core_reset_cases();
    address_ring_reset_cases();
    address_no_handshake();

    $display("address_error: %0d checks, %0d failed", address_checks, address_errors);
    tb_errors += address_errors;
  endtask
