// ============================================================================
// tae_clock_mux.sv
// Clock multiplexer wrapper, static select
// ============================================================================

module tae_clock_mux (
  input  logic clk_function,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  assign clk_out = scan_mode ? clk_scan : clk_function;

endmodule
