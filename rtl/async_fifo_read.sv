// ============================================================================
// async_fifo_read.sv : read half of a Gray-pointer FIFO
// ============================================================================

module async_fifo_read #(
  parameter int WIDTH   = 64,
  parameter int DEPTH   = 16,
  parameter int INDEX_W = $clog2(DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pop,
  output logic                          not_empty,
  output logic [WIDTH-1:0]              pop_data,
  input  logic [DEPTH-1:0][WIDTH-1:0]   storage,
  input  logic [INDEX_W:0]              write_gray,
  output logic [INDEX_W:0]              read_gray
);

  logic [INDEX_W:0] read_pointer;
  logic [INDEX_W:0] read_next;
  logic [INDEX_W:0] write_gray_sync;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  assign read_next = read_pointer + (INDEX_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  weft_sync #(
    .WIDTH (INDEX_W + 1)
  ) u_write_sync (
    .clk      (clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  // Gray codes compare equal exactly when the binary pointers do
  assign not_empty = write_gray_sync != read_gray;

  // Storage entries are stable here: the synchronized write pointer only
  // covers entries written at least two read-clock cycles earlier.
  assign pop_data = storage[read_pointer[INDEX_W-1:0]];

endmodule
