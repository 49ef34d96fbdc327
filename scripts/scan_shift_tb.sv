// ============================================================================
// scan_shift_tb.sv
// Staggered shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_chains::*;

  // --------------------------------------------------------------------------
  // Shift timing
  // --------------------------------------------------------------------------

  // Groups in order: top, then partitions 0 to 3
  localparam int    GROUPS                = 5;
  localparam real   PERIOD                = 10.0;
  localparam real   PHASE [GROUPS]        = '{0.0, 2.0, 4.0, 6.0, 8.0};
  localparam real   INPUT_DELAY           = 4.0;
  localparam real   OUTPUT_DELAY          = 4.0;
  localparam string GROUP_NAME [GROUPS]   = '{"top", "h0", "h1", "h2", "h3"};

  // Four edges let both scan enable registers and the clock gates' latches
  // settle before the first pattern bit.
  localparam int PREAMBLE = 4;
  localparam int CYCLES   = 2 * MAX_LENGTH + 16;

  logic [GROUPS-1:0] scan_clk = '0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  for (genvar group = 0; group < GROUPS; group++) begin : g_clock
    initial begin
      #(PERIOD + PHASE[group]);
      forever begin
        scan_clk[group] = 1'b1;
        #(PERIOD / 2);
        scan_clk[group] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

`ifdef SCAN_SHIFT_TOP
  tae_top dut (
    .clk           (1'b0),
    .rst_n         (1'b1),
    .s_load_tdata  ('x),
    .s_load_tuser  ('x),
    .s_load_tlast  (1'bx),
    .s_load_tvalid (1'b0),
    .s_load_tready (),
    .s_bias_tdata  ('x),
    .s_bias_tuser  (1'bx),
    .s_bias_tlast  (1'bx),
    .s_bias_tvalid (1'b0),
    .s_bias_tready (),
    .m_res_tdata   (),
    .m_res_tuser   (),
    .m_res_tlast   (),
    .m_res_tvalid  (),
    .m_res_tready  (1'b0),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ring_in       ('x),
    .ring_out      (),
    .scan_clk_top  (scan_clk[0]),
    .scan_clk_h0   (scan_clk[1]),
    .scan_clk_h1   (scan_clk[2]),
    .scan_clk_h2   (scan_clk[3]),
    .scan_clk_h3   (scan_clk[4]),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  tae_head dut (
    .clk             (scan_clk[1]),
    .rst_n           (1'b1),
    .load_valid      (1'b0),
    .load_kind       ('x),
    .load_data       ('x),
    .load_ready      (),
    .bias_rd_en      (),
    .bias_rd_addr    (),
    .bias_rd_data    ('x),
    .bias_tile_valid (1'b0),
    .bias_tile_done  (),
    .res_valid       (),
    .res_data        (),
    .res_last        (),
    .res_ready       (1'b0),
    .head_busy       (),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int measured   [CHAINS];
  bit measured_inverted [CHAINS];
  int finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit   pattern [CYCLES];
    logic sampled [CYCLES];

    // Pattern, driven 4.0 ns after each edge of the first stage's group
    initial begin
      bit [31:0] state;
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[cycle] = state[0];
      end

      scan_in[chain] = 1'b0;
      repeat (PREAMBLE) @(posedge scan_clk[IN_GROUP[chain]]);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        #(INPUT_DELAY);
        scan_in[chain] = pattern[cycle];
        @(posedge scan_clk[IN_GROUP[chain]]);
      end
    end

    // Output, sampled 4.0 ns before each edge of the last stage's group
    initial begin
      bit inverted;
      bit match;
      repeat (PREAMBLE) @(posedge scan_clk[OUT_GROUP[chain]]);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        #(PERIOD - OUTPUT_DELAY);
        sampled[cycle] = scan_out[chain];
        @(posedge scan_clk[OUT_GROUP[chain]]);
      end

      // Bit n must leave after exactly LENGTH edges
      inverted = INVERSIONS[chain] % 2;
      for (int cycle = 0; cycle + LENGTH[chain] < CYCLES; cycle++) begin
        if ($isunknown(sampled[cycle + LENGTH[chain]]))
          unknowns[chain]++;
        else if (sampled[cycle + LENGTH[chain]] !== (pattern[cycle] ^ inverted))
          mismatches[chain]++;
      end

      // The delay at which the output follows the pattern, for the report
      measured[chain] = -1;
      for (int delay = 0; delay + 64 <= CYCLES && measured[chain] < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured[chain] < 0; polarity++) begin
          match = 1'b1;
          for (int cycle = 0; cycle + delay < CYCLES && match; cycle++)
            match = sampled[cycle + delay] === (pattern[cycle] ^ polarity[0]);
          if (match) begin
            measured[chain] = delay;
            measured_inverted[chain] = polarity[0];
          end
        end
      end
      finished++;
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  initial begin
    int failed;
    string result;
    string found;
    wait (finished == CHAINS);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0)
        found = "none";
      else
        $sformat(found, "%0d %s", measured[chain], measured_inverted[chain] ? "inverted" : "true");
      if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        result = "ok";
      end else begin
        failed++;
        $sformat(result, "FAIL, %0d wrong and %0d unknown bits", mismatches[chain], unknowns[chain]);
      end
      $display("chain %2d  %3s  length %4d  %8s  %4d bits checked  delay found %13s  %s",
               chain, GROUP_NAME[IN_GROUP[chain]], LENGTH[chain],
               INVERSIONS[chain] % 2 ? "inverted" : "true", CYCLES - LENGTH[chain], found, result);
    end

    if (failed == 0) begin
      $display("PASS: %0d chains", CHAINS);
      $finish;
    end else begin
      $display("FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

  // Guard against a hung run
  initial begin
    #((PREAMBLE + CYCLES + 10) * PERIOD);
    $fatal(1, "scan shift did not finish");
  end

endmodule
