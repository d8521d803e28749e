// ============================================================================
// async_fifo_write.sv : write half of a Gray-pointer FIFO
// ============================================================================

module async_fifo_write #(
  parameter int WIDTH   = 64,
  parameter int DEPTH   = 16,
  parameter int INDEX_W = $clog2(DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          push,
  input  logic [WIDTH-1:0]              push_data,
  output logic [INDEX_W:0]              free,
  output logic [DEPTH-1:0][WIDTH-1:0]   storage,
  output logic [INDEX_W:0]              write_gray,
  input  logic [INDEX_W:0]              read_gray
);

  logic [INDEX_W:0] write_pointer;
  logic [INDEX_W:0] write_next;
  logic [INDEX_W:0] read_gray_sync;
  logic [INDEX_W:0] read_pointer;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  assign write_next = write_pointer + (INDEX_W+1)'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  weft_sync #(
    .WIDTH (INDEX_W + 1)
  ) u_read_sync (
    .clk      (clk),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  always_comb begin
    for (int i = 0; i <= INDEX_W; i++) begin
      read_pointer[i] = ^(read_gray_sync >> i);
    end
  end

  // The synchronized read pointer lags, so free is never overstated
  assign free = (INDEX_W+1)'(DEPTH) - (write_pointer - read_pointer);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    weft_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer[INDEX_W-1:0] == INDEX_W'(i))),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign storage[i] = entry_data;
  end

endmodule
