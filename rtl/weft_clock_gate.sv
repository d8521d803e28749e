// ============================================================================
// weft_clock_gate.sv : integrated clock gate from the kit
// ============================================================================

module weft_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
