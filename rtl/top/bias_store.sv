// ============================================================================
// bias_store.sv
// Bias tile SRAMs, two per head, and read registers
// ============================================================================

module bias_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              scan_en,

  input  logic              read_select,
  input  logic              write_enable,
  input  logic [1:0]        write_head,
  input  logic [7:0]        write_address,
  input  logic [127:0]      write_data,

  input  logic [3:0]        bias_rd_en,
  input  logic [3:0][7:0]   bias_rd_addr,
  output logic [3:0][127:0] bias_rd_data
);

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------

  // The heads read the buffer named by read_select while the writer fills
  // the other one.
  logic [3:0][1:0]        sram_enable;
  logic [3:0][1:0]        sram_write;
  logic [3:0][1:0][7:0]   sram_address;
  logic [3:0][1:0][127:0] sram_read_data;

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (read_select == buffer[0]) begin
          sram_enable[head][buffer]  = bias_rd_en[head];
          sram_write[head][buffer]   = 1'b0;
          sram_address[head][buffer] = bias_rd_addr[head];
        end else begin
          sram_enable[head][buffer]  = write_enable & (write_head == head[1:0]);
          sram_write[head][buffer]   = 1'b1;
          sram_address[head][buffer] = write_address;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  tae_sram_256x128 u_bias_h0_b0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_enable[0][0]),
    .write      (sram_write[0][0]),
    .address    (sram_address[0][0]),
    .write_data (write_data),
    .read_data  (sram_read_data[0][0])
  );

  tae_sram_256x128 u_bias_h0_b1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_enable[0][1]),
    .write      (sram_write[0][1]),
    .address    (sram_address[0][1]),
    .write_data (write_data),
    .read_data  (sram_read_data[0][1])
  );

  tae_sram_256x128 u_bias_h1_b0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_enable[1][0]),
    .write      (sram_write[1][0]),
    .address    (sram_address[1][0]),
    .write_data (write_data),
    .read_data  (sram_read_data[1][0])
  );

  tae_sram_256x128 u_bias_h1_b1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_enable[1][1]),
    .write      (sram_write[1][1]),
    .address    (sram_address[1][1]),
    .write_data (write_data),
    .read_data  (sram_read_data[1][1])
  );

  tae_sram_256x128 u_bias_h2_b0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_enable[2][0]),
    .write      (sram_write[2][0]),
    .address    (sram_address[2][0]),
    .write_data (write_data),
    .read_data  (sram_read_data[2][0])
  );

  tae_sram_256x128 u_bias_h2_b1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_enable[2][1]),
    .write      (sram_write[2][1]),
    .address    (sram_address[2][1]),
    .write_data (write_data),
    .read_data  (sram_read_data[2][1])
  );

  tae_sram_256x128 u_bias_h3_b0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_enable[3][0]),
    .write      (sram_write[3][0]),
    .address    (sram_address[3][0]),
    .write_data (write_data),
    .read_data  (sram_read_data[3][0])
  );

  tae_sram_256x128 u_bias_h3_b1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_enable[3][1]),
    .write      (sram_write[3][1]),
    .address    (sram_address[3][1]),
    .write_data (write_data),
    .read_data  (sram_read_data[3][1])
  );

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------

  logic [3:0] read_issued;
  logic [3:0] read_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 4'd0;
    end else begin
      read_issued <= bias_rd_en;
    end
  end

  // The buffer is registered with the read. A swap on the next edge cannot
  // change the word that this read returns.
  always_ff @(posedge clk) begin
    for (int head = 0; head < 4; head++) begin
      if (bias_rd_en[head]) begin
        read_buffer[head] <= read_select;
      end
    end
  end

  // Each head's read data register loads only on the edge after its read,
  // so it sits behind a gate of its own that opens with read_issued.
  logic [3:0] read_clk;

  for (genvar head = 0; head < 4; head++) begin : g_read
    tae_clock_gate u_read_clock_gate (
      .clk         (clk),
      .enable      (read_issued[head]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[head])
    );

    always_ff @(posedge read_clk[head]) begin
      bias_rd_data[head] <= sram_read_data[head][read_buffer[head]];
    end
  end

endmodule
