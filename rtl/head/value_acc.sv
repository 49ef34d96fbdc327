// ============================================================================
// value_acc.sv
// Weighted value products and the 32 rescaled accumulators
// ============================================================================

// Lane i handles channel i in half A and channel i + 16 in half B. Stages,
// in edges from the key's K-low address (specification, Section 2.5):
//  13  value word register, V low (V high on 14)
//  14  16 products p * v (half A; half B on 15)
//  15  acc = (acc >>> sat(r)) + p * v, half A (half B on 16); the first key
//      of a query takes acc = p * v
// One adder and shifter per lane serve both halves.
// Every register here is datapath on the gated clock and has no reset.
module value_acc (
  input  logic              clk,
  // Value SRAM read data
  input  logic [127:0]      value_low_data,
  input  logic [127:0]      value_high_data,
  // Controls from head_ctrl
  input  logic              vw_load,
  input  logic              vw_high,
  input  logic              acc_load_a,
  input  logic              acc_load_b,
  input  logic              acc_first,
  // Weight and rise from the softmax unit
  input  logic [14:0]       p,
  input  logic [4:0]        rise,
  // Accumulators
  output logic [15:0][31:0] acc_a,
  output logic [15:0][31:0] acc_b
);

  localparam int LANES = 16;

  logic [127:0]           vword;
  logic [LANES-1:0][22:0] prod;
  logic [LANES-1:0][31:0] acc_op;
  logic [LANES-1:0][31:0] acc_base;
  logic [LANES-1:0][31:0] acc_sum;

  genvar i;

  // --------------------------------------------------------------------------
  // Edge 13 (A) and 14 (B): value word
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (vw_load) begin
      vword <= vw_high ? value_high_data : value_low_data;
    end
  end

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      // Edge 14 (A) and 15 (B): p * v, 15-bit unsigned by INT8
      always_ff @(posedge clk) begin
        prod[i] <= 23'($signed({1'b0, p}) * $signed(vword[8*i +: 8]));
      end

      // Edge 15 (A) and 16 (B): rescale and accumulate
      assign acc_op[i]   = acc_load_b ? acc_b[i] : acc_a[i];
      assign acc_base[i] = acc_first ? 32'd0 : 32'($signed(acc_op[i]) >>> rise);
      assign acc_sum[i]  = 32'($signed(acc_base[i]) + $signed(prod[i]));

      always_ff @(posedge clk) begin
        if (acc_load_a) begin
          acc_a[i] <= acc_sum[i];
        end
      end

      always_ff @(posedge clk) begin
        if (acc_load_b) begin
          acc_b[i] <= acc_sum[i];
        end
      end
    end
  endgenerate

endmodule
