// ============================================================================
// score_unit.sv
// Query-key dot product, score scale and bias: scaled score x
// ============================================================================

// Stages, in edges from the key's K-low address (specification, Section
// 2.5); half A (channels 0 to 15) passes each stage one edge before half B:
//   2  key word and query half registers
//   3  16 INT8 x INT8 products
//   4  four sums of four products
//   5  half sum (half A; half B on 6), half A held on 6
//   7  score s, sum of both halves; score scale S taken
//   8  partial products s * S[7:0] and s * S[15:8]; bias word and scale B
//   9  (s * S) >>> 16; byte-select register b * B
//  10  x = ((s * S) >>> 16) + b * B
// Every register here is datapath on the gated clock and has no reset.
module score_unit (
  input  logic              clk,
  // Key SRAM read data
  input  logic [127:0]      key_low_data,
  input  logic [127:0]      key_high_data,
  // Query slots
  input  logic [1:0][255:0] slot_q,
  // Controls from head_ctrl
  input  logic              kw_load,
  input  logic              kw_high,
  input  logic              qop_load,
  input  logic              qop_slot,
  input  logic              qop_high,
  input  logic              hs_hold,
  input  logic              s_load,
  input  logic [15:0]       s_scale,
  input  logic              b_load,
  input  logic [7:0]        b_scale,
  input  logic              bw_load,
  input  logic [3:0]        bsel_idx,
  // Bias word from the top
  input  logic [127:0]      bias_rd_data,
  // Scaled score
  output logic [20:0]       x
);

  localparam int LANES = 16;

  logic [127:0]             kword;
  logic [127:0]             qop;
  logic [LANES-1:0][15:0]   prod;
  logic [LANES-1:0][17:0]   prod_x;
  logic [3:0][17:0]         sum4;
  logic [3:0][19:0]         sum4_x;
  logic [19:0]              hsum;
  logic [19:0]              hsum_a;
  logic [20:0]              score;
  logic [15:0]              s_r;
  logic [29:0]              pp_lo;
  logic [29:0]              pp_hi;
  logic [20:0]              ss_next;
  logic [20:0]              ss;
  logic [127:0]             bword;
  logic [7:0]               b_r;
  logic [7:0]               bbyte;
  logic [15:0]              bsel;
  logic [255:0]             qsel;

  genvar i;

  // --------------------------------------------------------------------------
  // Edge 2 (A) and 3 (B): key word and query half
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (kw_load) begin
      kword <= kw_high ? key_high_data : key_low_data;
    end
  end

  assign qsel = slot_q[qop_slot];

  always_ff @(posedge clk) begin
    if (qop_load) begin
      qop <= qop_high ? qsel[255:128] : qsel[127:0];
    end
  end

  // --------------------------------------------------------------------------
  // Products, sums of four and half sum
  // --------------------------------------------------------------------------
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_prod
      always_ff @(posedge clk) begin
        prod[i] <= 16'($signed(qop[8*i +: 8]) * $signed(kword[8*i +: 8]));
      end
    end
    // Sums in two's complement on sign-extended operands
    for (i = 0; i < LANES; i = i + 1) begin : g_prod_x
      assign prod_x[i] = {{2{prod[i][15]}}, prod[i]};
    end
    for (i = 0; i < 4; i = i + 1) begin : g_sum4
      always_ff @(posedge clk) begin
        sum4[i] <= prod_x[4*i] + prod_x[4*i+1] + prod_x[4*i+2] + prod_x[4*i+3];
      end
      assign sum4_x[i] = {{2{sum4[i][17]}}, sum4[i]};
    end
  endgenerate

  always_ff @(posedge clk) begin
    hsum <= sum4_x[0] + sum4_x[1] + sum4_x[2] + sum4_x[3];
  end

  always_ff @(posedge clk) begin
    if (hs_hold) begin
      hsum_a <= hsum;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 7: score and score scale
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    score <= 21'($signed(hsum_a) + $signed(hsum));
  end

  always_ff @(posedge clk) begin
    if (s_load) begin
      s_r <= s_scale;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 8: partial products of s * S; edge 9: (s * S) >>> 16
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    pp_lo <= 30'($signed(score) * $signed({1'b0, s_r[7:0]}));
    pp_hi <= 30'($signed(score) * $signed({1'b0, s_r[15:8]}));
  end

  assign ss_next = 21'(($signed({pp_hi, 8'd0}) + $signed(38'($signed(pp_lo)))) >>> 16);

  always_ff @(posedge clk) begin
    ss <= ss_next;
  end

  // --------------------------------------------------------------------------
  // Bias: word register on edge 8, byte-select register (b * B) on edge 9
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (bw_load) begin
      bword <= bias_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_r <= b_scale;
    end
  end

  assign bbyte = bword[8*bsel_idx +: 8];

  always_ff @(posedge clk) begin
    bsel <= 16'($signed(bbyte) * $signed({1'b0, b_r}));
  end

  // --------------------------------------------------------------------------
  // Edge 10: scaled score
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    x <= 21'($signed(ss) + $signed(bsel));
  end

endmodule
