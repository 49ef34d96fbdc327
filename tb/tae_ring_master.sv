// ============================================================================
// tae_ring_master.sv
// Register ring master of the testbench
// ============================================================================

`timescale 1ns/1ps

module tae_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [15:0] ring_in,
  input  logic [15:0] ring_out
);

  localparam realtime SKEW_NS = 2.0;

  int          errors        = 0;
  int          latency       = 0;
  int          transactions  = 0;
  realtime     data_edge_ns  = 0.0;
  int unsigned junk_state    = 32'h1d872b41;

  initial ring_in = 16'h0000;

  function automatic logic [15:0] command(bit write, int hops, logic [7:0] address);
    return {1'b1, write, 1'b0, 5'(hops), address};
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR: %0.1f ns ring: %s", $realtime, message);
  endtask

  realtime last_edge_ns = 0.0;

  always @(posedge ring_clk)
    last_edge_ns = $realtime;

  task automatic align();
    @(posedge ring_clk);
    #(SKEW_NS);
  endtask

  // Callers that come from the core clock are moved to the drive time, so
  // that a word never changes on a ring edge
  task automatic settle();
    realtime offset;
    offset = $realtime - last_edge_ns;
    if (offset < SKEW_NS - 0.001 || offset > SKEW_NS + 0.001)
      align();
  endtask

  // ==========================================================================
  // Word exchange
  // ==========================================================================

  // Sends words on consecutive cycles, starting now, and returns what left
  // ring_out for each of them
  task automatic exchange(input logic [15:0] words [$], output logic [15:0] replies [$]);
    logic [15:0] samples [$];
    int          count;
    count = words.size();
    for (int index = 0; index < count + 3; index++) begin
      ring_in = (index < count) ? words[index] : 16'h0000;
      @(posedge ring_clk);
      samples.push_back(ring_out);
      if (index == 1)
        data_edge_ns = $realtime;
      #(SKEW_NS);
    end
    ring_in = 16'h0000;
    replies.delete();
    for (int index = 0; index < count; index++)
      replies.push_back(samples[index + latency]);
    transactions++;
  endtask

  // The node is specified to answer one cycle later. Two cycles are accepted
  // as well, and every later answer must keep the latency first seen.
  task automatic measure_latency();
    logic [15:0] words [$];
    logic [15:0] samples [$];
    words = '{command(0, 0, 8'h00), 16'h0000};
    settle();
    for (int index = 0; index < 5; index++) begin
      ring_in = (index < 2) ? words[index] : 16'h0000;
      @(posedge ring_clk);
      samples.push_back(ring_out);
      #(SKEW_NS);
    end
    latency = 0;
    for (int index = 1; index <= 2 && latency == 0; index++)
      if (samples[index] === 16'hA000)
        latency = index;
    if (latency == 0) begin
      fail($sformatf("no answer to a read of ID (ring_out %h %h %h)", samples[1], samples[2],
                     samples[3]));
      latency = 1;
    end
    $display("ring: node latency %0d cycle(s)", latency);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] words [$];
    logic [15:0] replies [$];
    logic [15:0] placeholder;
    placeholder = 16'(next_junk());
    words = '{command(0, 0, address), placeholder};
    settle();
    exchange(words, replies);
    if (replies[0] !== (command(0, 0, address) | 16'h2000))
      fail($sformatf("read 0x%02h returned command word %h", address, replies[0]));
    value = replies[1];
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] words [$];
    logic [15:0] replies [$];
    words = '{command(1, 0, address), value};
    settle();
    exchange(words, replies);
    if (replies[0] !== (command(1, 0, address) | 16'h2000))
      fail($sformatf("write 0x%02h returned command word %h", address, replies[0]));
    if (replies[1] !== value)
      fail($sformatf("write 0x%02h returned data word %h, sent %h", address, replies[1], value));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected, string name);
    logic [15:0] value;
    read(address, value);
    if (value !== expected)
      fail($sformatf("%s (0x%02h) reads %h, expected %h", name, address, value, expected));
  endtask

  function automatic int unsigned next_junk();
    return tae_tb_pkg::next_random(junk_state);
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit armed              = 0;
  int edges_in_reset     = 0;
  int edges_after_reset  = 99;

  // ring_out may still show the last word on the first edge after ring_rst_n
  // falls, because its register has a synchronous reset. From the second edge
  // of reset until the first processed word it must carry idle words.
  always @(posedge ring_clk) begin
    if (armed) begin
      if (!ring_rst_n) begin
        edges_in_reset <= edges_in_reset + 1;
        edges_after_reset <= 0;
        if (edges_in_reset >= 1 && ring_out !== 16'h0000)
          fail($sformatf("ring_out is %h during ring reset", ring_out));
      end else begin
        edges_in_reset <= 0;
        if (edges_after_reset < 99)
          edges_after_reset <= edges_after_reset + 1;
        if (edges_after_reset < 4 && ring_out !== 16'h0000)
          fail($sformatf("ring_out is %h on edge %0d after ring reset", ring_out,
                         edges_after_reset + 1));
        if ($isunknown(ring_out))
          fail("ring_out is unknown");
      end
    end
  end

endmodule
