// ============================================================================
// reg_node.sv
// Register ring node and its clock crossings
// ============================================================================

module reg_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        settings_valid,
  output logic        gate_enable,
  output logic [15:0] score_scale,
  output logic [7:0]  bias_scale,
  input  logic        busy,
  input  logic        load_framing_error,
  input  logic        bias_framing_error,
  input  logic [15:0] rows_completed,
  output logic        load_error_clear,
  output logic        bias_error_clear
);

  localparam logic [7:0]  ADDRESS_ID          = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0]  ADDRESS_SCORE_SCALE = 8'h02;
  localparam logic [7:0]  ADDRESS_BIAS_SCALE  = 8'h03;
  localparam logic [7:0]  ADDRESS_STATUS      = 8'h04;
  localparam logic [7:0]  ADDRESS_ROWS        = 8'h05;
  localparam logic [15:0] ENGINE_ID           = 16'h7AE1;

  // ==========================================================================
  // Ring clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Status from the core
  // --------------------------------------------------------------------------

  logic [2:0]  status_ring;
  logic [15:0] rows_gray_ring;
  logic [15:0] rows_ring;
  logic [2:0]  status_core;
  logic [15:0] rows_gray_core;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_status_sync
    tae_sync u_status_sync (
      .clk      (ring_clk),
      .data_in  (status_core[bit_index]),
      .data_out (status_ring[bit_index])
    );
  end

  // ROWS crosses in Gray code. A core reset changes several bits on one
  // edge, so a sample is taken only when it equals the one before it.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_rows_sync
    tae_sync u_rows_sync (
      .clk      (ring_clk),
      .data_in  (rows_gray_core[bit_index]),
      .data_out (rows_gray_ring[bit_index])
    );
  end

  logic [15:0] rows_gray_previous;
  logic [15:0] rows_gray_kept;
  logic [15:0] rows_gray_taken;

  assign rows_gray_taken = (rows_gray_ring == rows_gray_previous) ? rows_gray_ring : rows_gray_kept;

  always_ff @(posedge ring_clk) begin
    rows_gray_previous <= rows_gray_ring;
    rows_gray_kept     <= rows_gray_taken;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      rows_ring[bit_index] = ^(rows_gray_taken >> bit_index);
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        control_gate;
  logic [15:0] control_score_scale;
  logic [7:0]  control_bias_scale;
  logic [15:0] read_value;
  logic        data_expected;
  logic        execute;
  logic        write_command;
  logic [7:0]  command_address;
  logic        register_write;
  logic        settings_write;
  logic        status_write;
  logic [1:0]  clear_write;
  logic        address_error;

  always_comb begin
    case (command_address)
      ADDRESS_ID:          read_value = ENGINE_ID;
      ADDRESS_CONTROL:     read_value = {15'd0, control_gate};
      ADDRESS_SCORE_SCALE: read_value = control_score_scale;
      ADDRESS_BIAS_SCALE:  read_value = {8'd0, control_bias_scale};
      ADDRESS_STATUS:      read_value = {12'd0, address_error, status_ring};
      ADDRESS_ROWS:        read_value = rows_ring;
      default:             read_value = 16'd0;
    endcase
  end

  assign register_write = data_expected & execute & write_command;
  assign settings_write = register_write
                        & ((command_address == ADDRESS_CONTROL)
                        | (command_address == ADDRESS_SCORE_SCALE)
                        | (command_address == ADDRESS_BIAS_SCALE));

  // A write to STATUS clears each framing error bit written as 1 (ECO 1).
  // The other bits of the data word are ignored.
  assign status_write = register_write & (command_address == ADDRESS_STATUS);
  assign clear_write  = {2{status_write}} & ring_in[2:1];

  // A read or write executed at an unused address sets the address error
  // (ECO 2). It lives in the ring domain, so its clear starts no handshake.
  logic address_unused;
  logic address_error_set;
  logic address_error_clear;

  assign address_unused      = command_address > ADDRESS_ROWS;
  assign address_error_set   = data_expected & execute & address_unused;
  assign address_error_clear = status_write & ring_in[3];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      address_error <= 1'b0;
    end else begin
      address_error <= address_error_set | (address_error & ~address_error_clear);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_gate        <= 1'b1;
      control_score_scale <= 16'h1000;
      control_bias_scale  <= 8'h40;
    end else begin
      if (register_write & (command_address == ADDRESS_CONTROL)) begin
        control_gate <= ring_in[0];
      end
      if (register_write & (command_address == ADDRESS_SCORE_SCALE)) begin
        control_score_scale <= ring_in;
      end
      if (register_write & (command_address == ADDRESS_BIAS_SCALE)) begin
        control_bias_scale <= ring_in[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring words
  // --------------------------------------------------------------------------

  logic [15:0] word_next;
  logic        command_seen;
  logic        execute_next;
  logic [15:0] out_word;

  always_comb begin
    word_next    = ring_in;
    command_seen = 1'b0;
    execute_next = 1'b0;
    if (data_expected) begin
      if (execute & ~write_command) begin
        word_next = read_value;
      end
    end else if (ring_in[15]) begin
      command_seen = 1'b1;
      if (!ring_in[13]) begin
        if (ring_in[12:8] == 5'd0) begin
          word_next[13] = 1'b1;
          execute_next  = 1'b1;
        end else begin
          word_next[12:8] = ring_in[12:8] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_word      <= 16'd0;
      data_expected <= 1'b0;
      execute       <= 1'b0;
    end else begin
      out_word      <= word_next;
      data_expected <= command_seen;
      execute       <= execute_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_seen) begin
      write_command   <= ring_in[14];
      command_address <= ring_in[7:0];
    end
  end

  // Idle words from the moment ring_rst_n falls
  assign ring_out = out_word & {16{ring_rst_n}};

  // --------------------------------------------------------------------------
  // Settings handshake, ring side
  // --------------------------------------------------------------------------

  logic        request_ring;
  logic        acknowledge;
  logic        changed;
  logic        shadow_load;
  logic [24:0] shadow;
  logic [1:0]  clear_pending;
  logic [1:0]  clear_shadow;
  logic        request_core;

  tae_sync u_request_sync (
    .clk      (ring_clk),
    .data_in  (request_core),
    .data_out (request_ring)
  );

  // The shadow is loaded once per request and holds until the request drops.
  // A ring reset clears the change flag without notifying the core, which
  // keeps the settings that it holds.
  assign shadow_load = request_ring & ~acknowledge;

  // A clear waits in clear_pending until a shadow load takes it, and the
  // load empties it, so that each clear crosses in one handshake only. A
  // clear written on the edge of a load waits for the next handshake. A
  // ring reset drops a clear that no load has taken.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge   <= 1'b0;
      changed       <= 1'b0;
      clear_pending <= 2'b00;
    end else begin
      acknowledge   <= request_ring;
      changed       <= (changed & ~shadow_load) | settings_write | (|clear_write);
      clear_pending <= (clear_pending & ~{2{shadow_load}}) | clear_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (shadow_load) begin
      shadow       <= {control_gate, control_bias_scale, control_score_scale};
      clear_shadow <= clear_pending;
    end
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Settings handshake, core side
  // --------------------------------------------------------------------------

  logic changed_core;
  logic acknowledge_core;
  logic fetch_needed;
  logic fetch_start;
  logic capture;

  tae_sync u_changed_sync (
    .clk      (clk),
    .data_in  (changed),
    .data_out (changed_core)
  );

  tae_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_core)
  );

  // A request starts only after the previous acknowledge has fallen, also
  // after a core reset that cut a handshake short.
  assign fetch_start = ~request_core & ~acknowledge_core & (fetch_needed | changed_core);
  assign capture     = request_core & acknowledge_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_core   <= 1'b0;
      fetch_needed   <= 1'b1;
      settings_valid <= 1'b0;
    end else begin
      request_core   <= fetch_start | (request_core & ~acknowledge_core);
      fetch_needed   <= fetch_needed & ~fetch_start;
      settings_valid <= settings_valid | capture;
    end
  end

  // The settings registers take the shadow on a clock gated by the capture,
  // so that their data inputs carry the crossing alone. Hold delay that scan
  // shift needs on the crossing then stays off the capture enable, which
  // drives one gate in place of 25 register enables.
  logic settings_clk;

  tae_clock_gate u_settings_clock_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    {gate_enable, bias_scale, score_scale} <= shadow;
  end

  // The clears of the captured shadow act on the capture edge alone.
  assign load_error_clear = capture & clear_shadow[0];
  assign bias_error_clear = capture & clear_shadow[1];

  // --------------------------------------------------------------------------
  // Status registers, core side
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_core    <= 3'd0;
      rows_gray_core <= 16'd0;
    end else begin
      status_core    <= {bias_framing_error, load_framing_error, busy};
      rows_gray_core <= rows_completed ^ (rows_completed >> 1);
    end
  end

endmodule
