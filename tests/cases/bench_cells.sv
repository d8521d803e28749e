// ============================================================================
// bench_cells.sv : function of the kit's clock gate for the bench fault cases
// ============================================================================

// The one kit cell that the RTL instantiates (weft_clock_gate), written from
// its function: a latch open while CLK is low holds ENA or SE, and GCLK is
// CLK while the latch holds 1. The kit's own model uses a user-defined
// primitive, which Verilator does not read.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
