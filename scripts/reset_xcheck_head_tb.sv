// ============================================================================
// reset_xcheck_head_tb.sv
// Known partition control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_head_tb;

  localparam real CLK_PERIOD   = 0.9375;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Partition, idle inputs
  // --------------------------------------------------------------------------

  logic         load_ready;
  logic         bias_rd_en;
  logic [7:0]   bias_rd_addr;
  logic         bias_tile_done;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_last;
  logic         head_busy;
  logic [3:0]   scan_out;

  tae_head dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_valid      (1'b0),
    .load_kind       ('x),
    .load_data       ('x),
    .load_ready      (load_ready),
    .bias_rd_en      (bias_rd_en),
    .bias_rd_addr    (bias_rd_addr),
    .bias_rd_data    ('x),
    .bias_tile_valid (1'b0),
    .bias_tile_done  (bias_tile_done),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_last        (res_last),
    .res_ready       (1'b0),
    .head_busy       (head_busy),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('x),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs, sampled on the falling edge
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 6;
  localparam string NAME [OUTPUTS] = '{"load_ready    ", "bias_rd_en    ", "bias_tile_done",
                                       "res_valid     ", "res_last      ", "head_busy     "};

  int  unknown_count [OUTPUTS];
  int  first_unknown [OUTPUTS];
  int  idle_valid_count = 0;
  bit  checking = 1'b0;
  int  cycle = 0;

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = {$isunknown(head_busy), $isunknown(res_last), $isunknown(res_valid),
                 $isunknown(bias_tile_done), $isunknown(bias_rd_en), $isunknown(load_ready)};
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = cycle;
          unknown_count[index]++;
        end
      end
      if (res_valid === 1'b1)
        idle_valid_count++;
      cycle++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int failed;

    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("output %s  known", NAME[index]);
      end else begin
        failed++;
        $display("output %s  FAIL, unknown in %0d cycles from cycle %0d", NAME[index],
                 unknown_count[index], first_unknown[index]);
      end
    end

    // With no query sent, no result may be valid.
    if (idle_valid_count != 0) begin
      failed++;
      $display("output res_valid FAIL, 1 in %0d cycles with no query sent", idle_valid_count);
    end

    if (failed == 0) begin
      $display("PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
      $finish;
    end else begin
      $display("FAIL: %0d of the checks above", failed);
      $fatal(1, "reset check failed");
    end
  end

endmodule
