// ============================================================================
// weft_reset_sync.sv : reset synchronizer, three flops
// ============================================================================

module weft_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic [1:0] stages;

  // Assertion is also synchronous, because the scan flops have no
  // asynchronous reset, so a reset pulse must span several clock cycles.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_in_n};
    rst_n  <= stages[1];
  end

endmodule
