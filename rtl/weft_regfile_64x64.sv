// ============================================================================
// weft_regfile_64x64.sv : 64x64 two-port register file macro
// ============================================================================

module weft_regfile_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clock;
  logic write_clock;

  // --------------------------------------------------------------------------
  // Port clocks
  // --------------------------------------------------------------------------
  weft_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (ren),
    .test_mode (test_mode),
    .gclk      (read_clock)
  );

  weft_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wen),
    .test_mode (test_mode),
    .gclk      (write_clock)
  );

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
