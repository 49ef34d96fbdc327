// ============================================================================
// tae_sync_model.sv
// Testbench model of the two-stage synchronizer, with a setup window
// ============================================================================

`timescale 1ns/1ps

// Replaces rtl/common/tae_sync.sv in the crossing run. A data bit that
// changed less than +crossing_window_ps=N ps before a clock edge is taken
// by the first stage as its old or its new value, at random and for each
// instance apart, as a flop whose setup time is violated resolves. A bit
// that changed earlier is taken as it is. The second stage is the design's.

module tae_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic    stage1;
  logic    stage2;
  logic    value_now;
  logic    value_before;
  realtime changed_ns;
  int      window_ps;
  int unsigned state;

  // Each instance draws from a state of its own, started from the run's
  // seed and a hash of its path, so that the bits of one value resolve
  // apart from each other.
  initial begin
    string path;
    window_ps  = 50;
    changed_ns = -1.0e6;
    void'($value$plusargs("crossing_window_ps=%d", window_ps));
    path  = $sformatf("%m");
    state = $urandom;
    for (int index = 0; index < path.len(); index++)
      state = (state ^ int'(path[index])) * 32'h01000193;
  end

  function automatic bit keeps_old();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[16];
  endfunction

  always @(data_in) begin
    value_before = value_now;
    value_now    = data_in;
    changed_ns   = $realtime;
  end

  always @(posedge clk) begin
    if (($realtime - changed_ns) * 1000.0 < real'(window_ps) && keeps_old())
      stage1 <= value_before;
    else
      stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
