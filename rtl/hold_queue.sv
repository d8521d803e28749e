// ============================================================================
// hold_queue.sv : completion queue with parallel release window
// ============================================================================

module hold_queue #(
  parameter int RELEASE_WINDOW_DEPTH = 16,
  parameter int SNAPSHOT_WAIT        = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Push from the ingress
  input  logic        push_b_valid,
  input  logic [63:0] push_b_data,
  input  logic        push_valid,
  input  logic [27:0] push_vector,
  input  logic [15:0] push_rid,
  input  logic [7:0]  push_tag,
  input  logic [1:0]  push_egress,
  input  logic [7:0]  push_handle,
  input  logic        push_has_data,
  output logic [6:0]  used,

  // Retire broadcast
  input  logic [27:0] oldest,
  input  logic [27:0] current,

  // Release into the switch
  input  logic [3:0]  egress_free,
  input  logic        cpl_credit,
  output logic        rel_valid,
  output logic        rel_has_data,
  output logic [15:0] rel_rid,
  output logic [7:0]  rel_tag,
  output logic [1:0]  rel_egress,
  output logic [63:0] rel_half_b,

  // Segment port
  output logic        cpl_rel_valid,
  input  logic        cpl_rel_ready,
  output logic [7:0]  cpl_rel_handle,
  output logic        cpl_stop,
  input  logic [5:0]  stop_level,
  input  logic        wrap_stop,

  // Status
  output logic [6:0]  occupancy,
  output logic        head_valid,
  output logic [27:0] head_vector
);

  localparam int W         = RELEASE_WINDOW_DEPTH;
  localparam int FILL_W    = $clog2(W + 1);
  localparam int CREDITS   = 4;
  localparam int AGE_W     = (SNAPSHOT_WAIT > 0) ? $clog2(SNAPSHOT_WAIT + 1) : 1;
  localparam int AGE_PUSH  = SNAPSHOT_WAIT;
  localparam int AGE_REFILL = (SNAPSHOT_WAIT > 2) ? SNAPSHOT_WAIT - 2 : 0;

  // Half A layout
  //   [27:0] vector, [43:28] requester ID, [51:44] tag, [53:52] egress,
  //   [61:54] handle, [62] has data, [63] spare
  localparam int A_RID     = 28;
  localparam int A_TAG     = 44;
  localparam int A_EGRESS  = 52;
  localparam int A_HANDLE  = 54;
  localparam int A_DATA    = 62;

  // --------------------------------------------------------------------------
  // Slot pointers
  // --------------------------------------------------------------------------

  // Pointers carry one bit above the 64 slots so that full and empty differ
  logic [6:0] tail;
  logic [6:0] head;
  logic [6:0] tail_next;
  logic [6:0] head_next;
  logic [6:0] stored;
  logic       advance;

  assign tail_next = tail + 7'(push_valid);
  assign head_next = head + 7'(advance);
  assign stored    = tail - head;
  assign used      = (tail_next - head_next) + 7'(push_b_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail      <= '0;
      head      <= '0;
      occupancy <= '0;
    end else begin
      tail      <= tail_next;
      head      <= head_next;
      occupancy <= used;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [63:0] push_half_a;
  logic        refill;
  logic [5:0]  fill_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] refill_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        release_now;
  logic [5:0]  release_slot;

  assign push_half_a = {1'b0, push_has_data, push_handle, push_egress, push_tag, push_rid, push_vector};

  weft_regfile_64x64 u_half_a (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (refill),
    .raddr     (fill_slot),
    .rdata     (refill_data),
    .wen       (push_valid),
    .waddr     (tail[5:0]),
    .wdata     (push_half_a)
  );

  // --------------------------------------------------------------------------
  // Window bookkeeping
  // --------------------------------------------------------------------------

  // Window positions form a ring. window_head holds the oldest slot, and
  // window_fill positions from it are allocated to consecutive slots. A
  // released entry leaves a hole that the head passes one per cycle.
  logic [W-1:0]      window_head;
  logic [W-1:0]      window_tail;
  logic [FILL_W-1:0] window_fill;
  logic [W-1:0]      entry_valid;
  logic [W-1:0]      entry_loading;
  logic [W-1:0]      entry_ready;
  logic [W-1:0]      pick;
  logic              direct;
  logic              loading;
  logic              window_room;
  logic [5:0]        load_slot;

  assign window_room = window_fill < FILL_W'(W);
  assign loading     = |entry_loading;
  assign fill_slot   = head[5:0] + 6'(window_fill);
  assign direct      = push_valid & window_room & (stored == 7'(window_fill)) & ~loading;
  assign refill      = window_room & (stored > 7'(window_fill));
  assign advance     = (window_fill != '0) & ~|(window_head & (entry_valid | entry_loading));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_head   <= W'(1);
      window_tail   <= W'(1);
      window_fill   <= '0;
      entry_valid   <= '0;
      entry_loading <= '0;
    end else begin
      if (advance) begin
        window_head <= {window_head[W-2:0], window_head[W-1]};
      end
      if (direct | refill) begin
        window_tail <= {window_tail[W-2:0], window_tail[W-1]};
      end
      window_fill   <= window_fill + FILL_W'(direct | refill) - FILL_W'(advance);
      entry_valid   <= (entry_valid | (window_tail & {W{direct}}) | entry_loading) & ~pick;
      entry_loading <= window_tail & {W{refill}};
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= fill_slot;
  end

  // --------------------------------------------------------------------------
  // Window entries
  // --------------------------------------------------------------------------

  logic [W-1:0][62:0] entry_half_a;
  logic [W-1:0][5:0]  entry_slot;
  logic [W-1:0]       entry_clock;
  logic [W-1:0]       entry_aged;
  logic [62:0]        fill_half_a;
  logic [5:0]         fill_entry_slot;

  // One fill bus serves every position. A push does not enter the window
  // directly in a cycle that completes a refill, so it waits in half A and
  // is refilled from there instead.
  assign fill_half_a     = loading ? refill_data[62:0] : push_half_a[62:0];
  assign fill_entry_slot = loading ? load_slot : tail[5:0];

  for (genvar i = 0; i < W; i++) begin : g_entry
    logic load_direct;

    assign load_direct = direct & window_tail[i];

    weft_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_direct | entry_loading[i]),
      .test_mode (test_mode),
      .gclk      (entry_clock[i])
    );

    logic [62:0] half_a;
    logic [5:0]  slot;

    always_ff @(posedge entry_clock[i]) begin
      half_a <= fill_half_a;
      slot   <= fill_entry_slot;
    end

    assign entry_half_a[i] = half_a;
    assign entry_slot[i]   = slot;

    // Snapshot age: an entry is not compared with pointers older than its vector
    if (SNAPSHOT_WAIT > 0) begin : g_age
      logic [AGE_W-1:0] age;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          age <= '0;
        end else if (load_direct) begin
          age <= AGE_W'(AGE_PUSH);
        end else if (entry_loading[i]) begin
          age <= AGE_W'(AGE_REFILL);
        end else if (age != '0) begin
          age <= age - AGE_W'(1);
        end
      end

      assign entry_aged[i] = age == '0;
    end else begin : g_no_age
      assign entry_aged[i] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast register and compare
  // --------------------------------------------------------------------------

  logic [3:0][6:0] oldest_seen;
  logic [3:0][6:0] current_seen;

  // A field v of segment t is pending while it lies in the closed circular
  // range from oldest to current. The range wraps when oldest > current.
  logic [3:0]   wrapped;
  logic [W-1:0] retired;

  always_ff @(posedge clk) begin
    oldest_seen  <= oldest;
    current_seen <= current;
    for (int t = 0; t < 4; t++) begin
      wrapped[t] <= oldest[7*t +: 7] > current[7*t +: 7];
    end
  end

  for (genvar i = 0; i < W; i++) begin : g_compare
    logic [3:0] pending;

    for (genvar t = 0; t < 4; t++) begin : g_field
      logic [6:0] field;
      logic       above_oldest;
      logic       below_current;

      assign field         = entry_half_a[i][7*t +: 7];
      assign above_oldest  = field >= oldest_seen[t];
      assign below_current = field <= current_seen[t];
      assign pending[t]    = wrapped[t] ? (above_oldest | below_current) : (above_oldest & below_current);
    end

    assign retired[i] = ~|pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
    end else begin
      entry_ready <= entry_valid & entry_aged & retired;
    end
  end

  // --------------------------------------------------------------------------
  // Picker
  // --------------------------------------------------------------------------

  logic [2:0]   credit;
  logic         rel_skid_valid;
  logic [7:0]   rel_skid_handle;
  logic         can_release;
  logic [W-1:0] egress_open;
  logic [W-1:0] candidate;
  logic [W-1:0] upper;
  logic [W-1:0] at_or_above_head;
  logic [W-1:0] first_ready;

  // A credit is spent in the cycle the switch returns it. The four credits
  // then cover the four cycles from a pick to the pop of its entry and back.
  assign can_release = ((credit != 3'd0) | cpl_credit) & ~rel_skid_valid;

  for (genvar i = 0; i < W; i++) begin : g_open
    assign egress_open[i] = egress_free[entry_half_a[i][A_EGRESS +: 2]];
  end

  // Oldest first: positions from the window head upwards, then the wrap
  assign at_or_above_head = ~(window_head - W'(1));
  assign candidate        = entry_ready & entry_valid & egress_open;
  assign upper            = candidate & at_or_above_head;
  assign first_ready      = (upper != '0) ? (upper & (~upper + W'(1))) : (candidate & (~candidate + W'(1)));

  // The credit joins after the find-first, because cpl_credit comes from a
  // switch register and would otherwise lengthen the picker path
  assign pick             = first_ready & {W{can_release}};
  assign release_now      = |pick;

  logic [62:0] picked_half_a;

  // The fields are selected without the credit. Their registers are read
  // only in the cycles after a release.
  always_comb begin
    picked_half_a = '0;
    release_slot  = '0;
    for (int i = 0; i < W; i++) begin
      picked_half_a = picked_half_a | (entry_half_a[i] & {63{first_ready[i]}});
      release_slot  = release_slot | (entry_slot[i] & {6{first_ready[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Release pipeline and completion credits
  // --------------------------------------------------------------------------

  // The picked slot is registered before it addresses half B, which keeps
  // the picker off the macro clock-gate enable. Half B and the registered
  // half A fields reach the switch together two cycles after the pick.
  logic        picked_valid;
  logic        picked_has_data;
  logic [15:0] picked_rid;
  logic [7:0]  picked_tag;
  logic [1:0]  picked_egress;
  logic [5:0]  picked_slot;

  // Half B of a completion is written one cycle before its half A
  weft_regfile_64x64 u_half_b (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (picked_valid),
    .raddr     (picked_slot),
    .rdata     (rel_half_b),
    .wen       (push_b_valid),
    .waddr     (tail_next[5:0]),
    .wdata     (push_b_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      rel_valid    <= 1'b0;
      credit       <= 3'(CREDITS);
    end else begin
      picked_valid <= release_now;
      rel_valid    <= picked_valid;
      credit       <= credit - 3'(release_now) + 3'(cpl_credit);
    end
  end

  always_ff @(posedge clk) begin
    picked_has_data <= picked_half_a[A_DATA];
    picked_rid      <= picked_half_a[A_RID +: 16];
    picked_tag      <= picked_half_a[A_TAG +: 8];
    picked_egress   <= picked_half_a[A_EGRESS +: 2];
    picked_slot     <= release_slot;
    rel_has_data    <= picked_has_data;
    rel_rid         <= picked_rid;
    rel_tag         <= picked_tag;
    rel_egress      <= picked_egress;
  end

  // --------------------------------------------------------------------------
  // Release handle port
  // --------------------------------------------------------------------------

  // A skid register keeps the handle port input off the picker path
  logic rel_port_free;

  assign rel_port_free = ~cpl_rel_valid | cpl_rel_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_rel_valid  <= 1'b0;
      rel_skid_valid <= 1'b0;
    end else begin
      if (rel_skid_valid) begin
        if (rel_port_free) begin
          cpl_rel_valid  <= 1'b1;
          rel_skid_valid <= 1'b0;
        end
      end else if (release_now) begin
        if (rel_port_free) begin
          cpl_rel_valid <= 1'b1;
        end else begin
          rel_skid_valid <= 1'b1;
        end
      end else if (rel_port_free) begin
        cpl_rel_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rel_skid_valid & rel_port_free) begin
      cpl_rel_handle <= rel_skid_handle;
    end else if (release_now & rel_port_free) begin
      cpl_rel_handle <= picked_half_a[A_HANDLE +: 8];
    end
    if (release_now & ~rel_port_free) begin
      rel_skid_handle <= picked_half_a[A_HANDLE +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Stop flag and head vector
  // --------------------------------------------------------------------------

  logic [5:0] stop_effective;

  assign stop_effective = (stop_level > 6'd60) ? 6'd60 : stop_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_stop   <= 1'b1;
      head_valid <= 1'b0;
    end else begin
      cpl_stop   <= (used >= {1'b0, stop_effective}) | wrap_stop;
      head_valid <= tail_next != head_next;
    end
  end

  logic              head_entry_valid;
  logic [27:0]       head_entry_vector;
  logic [W-1:0][27:0] entry_vectors;

  for (genvar i = 0; i < W; i++) begin : g_vector
    assign entry_vectors[i] = entry_half_a[i][27:0];
  end

  always_comb begin
    head_entry_vector = '0;
    for (int i = 0; i < W; i++) begin
      head_entry_vector = head_entry_vector | (entry_vectors[i] & {28{window_head[i]}});
    end
  end

  assign head_entry_valid = |(window_head & entry_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_vector <= '0;
    end else if (head_entry_valid) begin
      head_vector <= head_entry_vector;
    end else if (push_valid & (stored == 7'd0)) begin
      head_vector <= push_vector;
    end
  end

endmodule
