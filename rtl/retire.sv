// ============================================================================
// retire.sv : oldest-open epoch pointer for one segment
// ============================================================================

module retire
  import weft_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [EPOCHS-1:0]    zero_flags,
  input  logic [EPOCH_W-1:0]   current_epoch,
  output logic [EPOCH_W-1:0]   oldest,
  output logic [EPOCH_W-1:0]   tracker_oldest
);

  localparam int LEVELS = EPOCH_W + 1;
  localparam int WIDTH  = 2 * EPOCHS;

  // --------------------------------------------------------------------------
  // Stop positions
  // --------------------------------------------------------------------------
  logic [EPOCHS-1:0] stop;
  logic [EPOCHS-1:0] from_oldest;

  always_comb begin
    for (int i = 0; i < EPOCHS; i++) begin
      stop[i]        = !zero_flags[i] || (current_epoch == EPOCH_W'(i));
      from_oldest[i] = EPOCH_W'(i) >= oldest;
    end
  end

  // --------------------------------------------------------------------------
  // Rotating find-first
  // --------------------------------------------------------------------------

  // The search runs over {stop, stop above oldest}: a hit in the lower half
  // lies at or after oldest, otherwise the search wraps into the upper half.
  // Both halves give the epoch in the low seven index bits. The current
  // epoch always stops the search, so a hit always exists.
  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0] found;

    if (level == 0) begin : leaves
      assign found = {stop, stop & from_oldest};
    end else begin : nodes
      logic [NODES-1:0][level-1:0] index;

      for (genvar node = 0; node < NODES; node++) begin : node_mux
        logic left;
        logic right;

        assign left  = tree[level-1].found[2*node];
        assign right = tree[level-1].found[2*node+1];
        assign found[node] = left || right;

        if (level == 1) begin : first
          assign index[node] = !left;
        end else begin : upper
          assign index[node] = left ? {1'b0, tree[level-1].nodes.index[2*node]}
                                    : {1'b1, tree[level-1].nodes.index[2*node+1]};
        end
      end
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Oldest-open register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
    end else begin
      oldest <= tree[LEVELS].nodes.index[0][EPOCH_W-1:0];
    end
  end

  // Own copy for the segment's tracker, kept inverted so that synthesis
  // does not merge it with the broadcast register. It sits by the tracker's
  // rank instead of driving the broadcast across the block.
  logic [EPOCH_W-1:0] tracker_oldest_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_oldest_n <= '1;
    end else begin
      tracker_oldest_n <= ~tree[LEVELS].nodes.index[0][EPOCH_W-1:0];
    end
  end

  assign tracker_oldest = ~tracker_oldest_n;

endmodule
