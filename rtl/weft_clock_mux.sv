// ============================================================================
// weft_clock_mux.sv : functional or scan clock at a root
// ============================================================================

module weft_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk
);

  // The kit library has no clock multiplexer cell, so the root select is
  // plain logic and test_mode is static in both modes.
  assign clk = test_mode ? clk_scan : clk_functional;

endmodule
