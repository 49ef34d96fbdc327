// ============================================================================
// head_qslot.sv
// Two query slots of the head: query, gate and the row's parameters
// ============================================================================

// Each slot holds the 32 query bytes, the 32 gate bytes and a copy of the
// parameters of the row that the query belongs to, so that a query of the
// next row can wait in one slot while the last query of a row runs from the
// other. Pure storage: the slot states live in head_load.
module head_qslot (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              q_write,
  input  logic              g_write,
  input  logic              q_slot,
  input  logic              g_slot,
  input  logic [255:0]      wdata,
  input  logic [7:0]        tag_nkm1,
  input  logic              tag_mode,
  input  logic [15:0]       tag_s,
  input  logic [7:0]        tag_b,
  input  logic              tag_ge,
  input  logic [15:0]       tag_qidx,
  input  logic              tag_lastrow,
  output logic [1:0][255:0] slot_q,
  output logic [1:0][255:0] slot_g,
  output logic [1:0][7:0]   slot_nkm1,
  output logic [1:0]        slot_mode,
  output logic [1:0][15:0]  slot_s,
  output logic [1:0][7:0]   slot_b,
  output logic [1:0]        slot_ge,
  output logic [1:0][15:0]  slot_qidx,
  output logic [1:0]        slot_lastrow
);

  genvar n;

  // Each slot's query and gate registers have a clock gate of their own,
  // opened only by the beat that writes them.
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_slot_store
      logic clk_query;
      logic clk_gate;

      tae_clock_gate u_cg_query (
        .clk         (clk),
        .enable      (q_write && (q_slot == n[0])),
        .test_enable (scan_en),
        .gated_clk   (clk_query)
      );

      tae_clock_gate u_cg_gate (
        .clk         (clk),
        .enable      (g_write && (g_slot == n[0])),
        .test_enable (scan_en),
        .gated_clk   (clk_gate)
      );

      // Query bytes and row parameters, written by the query beat
      always_ff @(posedge clk_query) begin
        slot_q[n]       <= wdata;
        slot_nkm1[n]    <= tag_nkm1;
        slot_mode[n]    <= tag_mode;
        slot_s[n]       <= tag_s;
        slot_b[n]       <= tag_b;
        slot_ge[n]      <= tag_ge;
        slot_qidx[n]    <= tag_qidx;
        slot_lastrow[n] <= tag_lastrow;
      end

      // Gate bytes, written by the gate beat
      always_ff @(posedge clk_gate) begin
        slot_g[n] <= wdata;
      end
    end
  endgenerate

endmodule
