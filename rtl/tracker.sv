// ============================================================================
// tracker.sv : posted-write counts per epoch for one segment
// ============================================================================

module tracker
  import weft_pkg::*;
#(
  parameter int SEGMENT     = 0,
  parameter int QUEUE_DEPTH = 4,
  parameter int LATE_CYCLES = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // Acknowledgements from the segment ports
  input  logic [SEGMENTS-1:0]                    ack_valid,
  input  logic [SEGMENTS-1:0][TAG_W-1:0]         ack_tag,
  output logic [SEGMENTS-1:0]                    ack_hold,

  // Acknowledgements from the sibling die
  input  logic                                   remote_valid,
  input  logic [MESSAGE_SLOTS-1:0]               remote_slot_valid,
  input  logic [MESSAGE_SLOTS-1:0][TAG_W-1:0]    remote_slot_tag,
  output logic                                   remote_hold,

  // Increments from the own ingress
  input  logic                                   inc_valid,
  input  logic [SEGMENT_W-1:0]                   inc_dest,
  input  logic [EPOCH_W-1:0]                     inc_epoch,

  // Epoch control and retire
  input  logic [EPOCH_W-1:0]                     current_epoch,
  input  logic                                   advance,
  input  logic                                   link_flip,
  input  logic [EPOCH_W-1:0]                     oldest,
  output logic                                   close_ready,
  output logic                                   force_close,
  output logic [EPOCHS-1:0]                      zero_flags,
  output logic                                   err_underflow
);

  localparam int CANDIDATES   = SEGMENTS + MESSAGE_SLOTS;
  localparam int QUEUE_W      = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_W      = SEGMENT_W + EPOCH_W;
  localparam int DECREMENT_W  = 4;
  localparam int LATE_W       = 2;

  localparam logic [SEGMENT_W-1:0] OWN = SEGMENT_W'(SEGMENT);

  typedef logic [SEGMENTS-1:0][COUNTER_W-1:0]   row_t;
  typedef logic [SEGMENTS-1:0][DECREMENT_W-1:0] decrement_t;

  // Outstanding counts: 0, 1 and 2 are exact, 3 means three or more
  localparam logic [1:0] MANY = 2'd3;

  // --------------------------------------------------------------------------
  // Counter arithmetic
  // --------------------------------------------------------------------------

  // An acknowledgement without a matching count leaves the counter at zero
  function automatic logic [COUNTER_W:0] lower(
    input logic [COUNTER_W-1:0]   count,
    input logic                   increment,
    input logic [DECREMENT_W-1:0] decrement
  );
    logic [COUNTER_W+1:0] wide;
    wide = {2'b00, count} + (COUNTER_W+2)'(increment) - (COUNTER_W+2)'(decrement);
    if (wide[COUNTER_W+1]) begin
      lower = {1'b1, {COUNTER_W{1'b0}}};
    end else if (wide[COUNTER_W]) begin
      lower = {1'b0, {COUNTER_W{1'b1}}};
    end else begin
      lower = {1'b0, wide[COUNTER_W-1:0]};
    end
  endfunction

  function automatic logic [1:0] total_class(
    input logic [SEGMENTS-1:0] zero,
    input logic [SEGMENTS-1:0] one,
    input logic [SEGMENTS-1:0] two
  );
    logic single_one;
    logic double_one;
    logic single_two;
    single_one = 1'b0;
    double_one = 1'b0;
    single_two = 1'b0;
    for (int d = 0; d < SEGMENTS; d++) begin
      single_one = single_one || (one[d] && &(zero | (SEGMENTS)'(1 << d)));
      single_two = single_two || (two[d] && &(zero | (SEGMENTS)'(1 << d)));
      for (int f = d + 1; f < SEGMENTS; f++) begin
        double_one = double_one
                  || (one[d] && one[f] && &(zero | (SEGMENTS)'(1 << d) | (SEGMENTS)'(1 << f)));
      end
    end
    if (&zero) begin
      total_class = 2'd0;
    end else if (single_one) begin
      total_class = 2'd1;
    end else if (single_two || double_one) begin
      total_class = 2'd2;
    end else begin
      total_class = MANY;
    end
  endfunction

  function automatic logic [1:0] count_after(
    input logic [1:0] count,
    input logic       by_one
  );
    if (count == MANY) begin
      count_after = MANY;
    end else if (count == 2'd2 && by_one) begin
      count_after = 2'd1;
    end else begin
      count_after = 2'd0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // State shared across sections
  // --------------------------------------------------------------------------
  logic                 bubble;
  logic                 sweep_active;
  logic                 sweep_retired;
  logic                 sweep_go;
  logic [EPOCH_W-1:0]   sweep_epoch;
  logic [EPOCH_W-1:0]   open_epoch;
  row_t                 open_row;
  logic                 closing_valid;
  logic [EPOCH_W-1:0]   closing_epoch;
  row_t                 closing_row;
  logic [LATE_W-1:0]    closing_wait;
  logic                 closing_settled;

  // ==========================================================================
  // Source queues
  // ==========================================================================
  logic [SEGMENTS-1:0]                  port_valid;
  logic [SEGMENTS-1:0][EPOCH_W-1:0]     port_epoch;
  logic [SEGMENTS-1:0][SEGMENT_W-1:0]   port_dest;
  logic [SEGMENTS-1:0]                  port_taken;

  // Each queue shifts towards entry 0, so its head is read from a fixed
  // register ahead of the concentrator.
  for (genvar p = 0; p < SEGMENTS; p++) begin : port_queue
    logic                                arrive;
    logic [ENTRY_W-1:0]                  arrive_entry;
    logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] entries;
    logic [QUEUE_W:0]                    count;
    logic [QUEUE_W:0]                    count_next;
    logic [QUEUE_W:0]                    push_index;
    logic                                stored;
    logic                                push;
    logic                                drain;
    logic                                storage_clock;

    assign arrive       = ack_valid[p] && (ack_tag[p][TAG_SOURCE_LSB +: SEGMENT_W] == OWN);
    assign arrive_entry = ack_tag[p][TAG_EPOCH_LSB +: ENTRY_W];
    assign stored       = count != '0;

    assign port_valid[p]                 = stored || arrive;
    assign {port_dest[p], port_epoch[p]} = stored ? entries[0] : arrive_entry;

    // An arrival taken in its own cycle is never stored
    assign drain      = stored && port_taken[p];
    assign push       = arrive && (stored || !port_taken[p]);
    assign count_next = count + (QUEUE_W+1)'(push) - (QUEUE_W+1)'(drain);
    assign push_index = count - (QUEUE_W+1)'(drain);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count       <= '0;
        ack_hold[p] <= 1'b1;
      end else begin
        count       <= count_next;
        ack_hold[p] <= count_next >= (QUEUE_W+1)'(QUEUE_DEPTH - 2);
      end
    end

    weft_clock_gate u_gate (
      .clk       (clk),
      .enable    (push || drain),
      .test_mode (test_mode),
      .gclk      (storage_clock)
    );

    always_ff @(posedge storage_clock) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && push_index == (QUEUE_W+1)'(i)) begin
          entries[i] <= arrive_entry;
        end else if (drain && i < QUEUE_DEPTH - 1) begin
          entries[i] <= entries[i+1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sibling-die queue
  // --------------------------------------------------------------------------

  // Two messages deep: remote_hold stops the port at once, and one message
  // can still be in its output register.
  logic [MESSAGE_SLOTS-1:0]                  slot_arrive;
  logic [MESSAGE_SLOTS-1:0][EPOCH_W-1:0]     slot_arrive_epoch;
  logic [MESSAGE_SLOTS-1:0]                  slot_valid;
  logic [MESSAGE_SLOTS-1:0][EPOCH_W-1:0]     slot_epoch;
  logic [MESSAGE_SLOTS-1:0]                  slot_taken;
  logic [MESSAGE_SLOTS-1:0]                  slot_left;
  logic [1:0][MESSAGE_SLOTS-1:0]             remote_masks;
  logic [1:0][MESSAGE_SLOTS-1:0][EPOCH_W-1:0] remote_epochs;
  logic [1:0]                                remote_count;
  logic [1:0]                                remote_count_next;
  logic                                      remote_stored;
  logic                                      remote_push;
  logic                                      remote_drain;
  logic                                      remote_push_high;
  logic [MESSAGE_SLOTS-1:0]                  remote_push_mask;
  logic                                      remote_clock;

  // Acknowledgements checked against the old generation are dropped in the
  // flip cycle, together with everything already queued.
  always_comb begin
    for (int k = 0; k < MESSAGE_SLOTS; k++) begin
      slot_arrive[k]       = remote_valid
                          && !link_flip
                          && remote_slot_valid[k]
                          && (remote_slot_tag[k][TAG_SOURCE_LSB +: SEGMENT_W] == OWN)
                          && (remote_slot_tag[k][TAG_DEST_LSB +: SEGMENT_W] == OWN);
      slot_arrive_epoch[k] = remote_slot_tag[k][TAG_EPOCH_LSB +: EPOCH_W];
    end
  end

  assign remote_stored = remote_count != '0;
  assign slot_valid    = remote_stored ? remote_masks[0] : slot_arrive;
  assign slot_epoch    = remote_stored ? remote_epochs[0] : slot_arrive_epoch;
  assign slot_left     = slot_valid & ~slot_taken;

  assign remote_drain      = remote_stored && (slot_left == '0);
  assign remote_push       = (slot_arrive != '0) && (remote_stored || (slot_left != '0));
  assign remote_push_mask  = remote_stored ? slot_arrive : slot_left;
  assign remote_push_high  = (remote_count - 2'(remote_drain)) != '0;
  assign remote_count_next = remote_count + 2'(remote_push) - 2'(remote_drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_count <= '0;
      remote_hold  <= 1'b1;
    end else if (link_flip) begin
      remote_count <= '0;
      remote_hold  <= 1'b0;
    end else begin
      remote_count <= remote_count_next;
      remote_hold  <= remote_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (remote_drain) begin
      remote_masks[0] <= remote_masks[1];
    end else if (remote_stored) begin
      remote_masks[0] <= slot_left;
    end
    if (remote_push) begin
      remote_masks[remote_push_high] <= remote_push_mask;
    end
  end

  weft_clock_gate u_remote_gate (
    .clk       (clk),
    .enable    (remote_push || remote_drain),
    .test_mode (test_mode),
    .gclk      (remote_clock)
  );

  always_ff @(posedge remote_clock) begin
    if (remote_drain) begin
      remote_epochs[0] <= remote_epochs[1];
    end
    if (remote_push) begin
      remote_epochs[remote_push_high] <= slot_arrive_epoch;
    end
  end

  // ==========================================================================
  // Concentrator
  // ==========================================================================
  logic [CANDIDATES-1:0]                  candidate_valid;
  logic [CANDIDATES-1:0][EPOCH_W-1:0]     candidate_epoch;
  logic [CANDIDATES-1:0][SEGMENT_W-1:0]   candidate_dest;
  logic [CANDIDATES-1:0]                  not_wrapped;
  logic [CANDIDATES-1:0]                  selected;
  logic [EPOCH_W-1:0]                     select_epoch;
  decrement_t                             select_decrement;
  logic [DECREMENT_W-1:0]                 select_total;
  logic                                   conc_valid;
  logic [EPOCH_W-1:0]                     conc_epoch;
  logic                                   by_one;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      if (i < SEGMENTS) begin
        candidate_valid[i] = port_valid[i];
        candidate_epoch[i] = port_epoch[i];
        candidate_dest[i]  = port_dest[i];
      end else begin
        candidate_valid[i] = slot_valid[i-SEGMENTS] && !link_flip;
        candidate_epoch[i] = slot_epoch[i-SEGMENTS];
        candidate_dest[i]  = OWN;
      end
      candidate_valid[i] = candidate_valid[i] && !bubble && !sweep_active;
      not_wrapped[i]     = candidate_epoch[i] >= oldest;
    end
  end

  // Oldest epoch first. Epochs at or above oldest-open come before those
  // that wrapped below it, and every candidate of the chosen epoch is taken.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      selected[i] = candidate_valid[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j != i && candidate_valid[j]) begin
          if (not_wrapped[i] != not_wrapped[j]) begin
            selected[i] = selected[i] && not_wrapped[i];
          end else begin
            selected[i] = selected[i] && (candidate_epoch[i] <= candidate_epoch[j]);
          end
        end
      end
    end
  end

  assign port_taken = selected[SEGMENTS-1:0];
  assign slot_taken = selected[CANDIDATES-1:SEGMENTS];

  always_comb begin
    select_epoch     = '0;
    select_decrement = '0;
    select_total     = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      select_epoch = select_epoch | (selected[i] ? candidate_epoch[i] : '0);
      select_total = select_total + DECREMENT_W'(selected[i]);
      for (int d = 0; d < SEGMENTS; d++) begin
        select_decrement[d] = select_decrement[d]
                            + DECREMENT_W'(selected[i] && (candidate_dest[i] == SEGMENT_W'(d)));
      end
    end
  end

  assign by_one     = select_total == DECREMENT_W'(1);
  assign sweep_go   = sweep_active && !sweep_retired && !bubble;
  assign conc_valid = (selected != '0) || sweep_go;
  assign conc_epoch = sweep_go ? sweep_epoch : select_epoch;

  // --------------------------------------------------------------------------
  // Update register
  // --------------------------------------------------------------------------
  logic               update_valid;
  logic [EPOCH_W-1:0] update_epoch;
  decrement_t         update_decrement;
  logic               update_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= conc_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_epoch     <= conc_epoch;
    update_decrement <= select_decrement;
    update_clear     <= sweep_go;
  end

  // ==========================================================================
  // Row update
  // ==========================================================================
  logic path_open;
  logic path_closing;
  logic path_row;
  logic inc_open;
  logic inc_closing;

  assign path_open    = update_valid && (update_epoch == open_epoch);
  assign path_closing = update_valid && closing_valid && (update_epoch == closing_epoch) && !path_open;
  assign path_row     = update_valid && !path_open && !path_closing;

  assign inc_open     = inc_valid && (inc_epoch == open_epoch);
  assign inc_closing  = inc_valid && closing_valid && (inc_epoch == closing_epoch) && !inc_open;

  // --------------------------------------------------------------------------
  // Open row
  // --------------------------------------------------------------------------
  row_t                open_next;
  logic [SEGMENTS-1:0] open_underflow;
  logic                open_clock;

  always_comb begin
    for (int d = 0; d < SEGMENTS; d++) begin
      {open_underflow[d], open_next[d]} = lower(open_row[d],
                                                inc_open && (inc_dest == SEGMENT_W'(d)),
                                                path_open ? update_decrement[d] : '0);
    end

    // Sibling writes counted up to the flip belong to the old generation.
    // Their acknowledgements are discarded, so the counter restarts at zero.
    if (link_flip) begin
      open_next[SEGMENT] = '0;
    end
  end

  weft_clock_gate u_open_gate (
    .clk       (clk),
    .enable    (!rst_n || inc_open || path_open || advance || link_flip),
    .test_mode (test_mode),
    .gclk      (open_clock)
  );

  always_ff @(posedge open_clock) begin
    if (!rst_n || advance) begin
      open_row <= '0;
    end else begin
      open_row <= open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_epoch  <= '0;
      force_close <= 1'b0;
    end else begin
      if (advance) begin
        open_epoch <= current_epoch;
      end
      force_close <= 1'b0;
      for (int d = 0; d < SEGMENTS; d++) begin
        if (&open_row[d][COUNTER_W-1:4]) begin
          force_close <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Closing row
  // --------------------------------------------------------------------------
  row_t                closing_next;
  logic [SEGMENTS-1:0] closing_underflow;
  logic                release_row;
  logic                closing_clock;
  logic [1:0]          closing_class;

  always_comb begin
    for (int d = 0; d < SEGMENTS; d++) begin
      {closing_underflow[d], closing_next[d]} = lower(closing_row[d],
                                                      inc_closing && (inc_dest == SEGMENT_W'(d)),
                                                      path_closing ? update_decrement[d] : '0);
    end
    if (link_flip) begin
      closing_next[SEGMENT] = '0;
    end
  end

  assign closing_settled = closing_valid && (closing_wait == '0);

  // Once settled the row takes no increments, so its class follows from the
  // row and the decrement without the subtraction. Both outcomes are formed
  // ahead of the late path select.
  logic [1:0] closing_class_held;
  logic [1:0] closing_class_lowered;

  always_comb begin
    logic [SEGMENTS-1:0] zero;
    logic [SEGMENTS-1:0] one;
    logic [SEGMENTS-1:0] two;
    logic [SEGMENTS-1:0] zero_lowered;
    logic [SEGMENTS-1:0] one_lowered;
    logic [SEGMENTS-1:0] two_lowered;
    for (int d = 0; d < SEGMENTS; d++) begin
      logic high_zero;
      high_zero       = closing_row[d][COUNTER_W-1:DECREMENT_W] == '0;
      zero[d]         = high_zero && (closing_row[d][DECREMENT_W-1:0] == '0);
      one[d]          = high_zero && (closing_row[d][DECREMENT_W-1:0] == DECREMENT_W'(1));
      two[d]          = high_zero && (closing_row[d][DECREMENT_W-1:0] == DECREMENT_W'(2));
      zero_lowered[d] = high_zero && (closing_row[d][DECREMENT_W-1:0] <= update_decrement[d]);
      one_lowered[d]  = high_zero && (closing_row[d][DECREMENT_W-1:0] == update_decrement[d] + DECREMENT_W'(1));
      two_lowered[d]  = high_zero && (closing_row[d][DECREMENT_W-1:0] == update_decrement[d] + DECREMENT_W'(2));
      if (link_flip && d == SEGMENT) begin
        zero[d]         = 1'b1;
        one[d]          = 1'b0;
        two[d]          = 1'b0;
        zero_lowered[d] = 1'b1;
        one_lowered[d]  = 1'b0;
        two_lowered[d]  = 1'b0;
      end
    end
    closing_class_held    = total_class(zero, one, two);
    closing_class_lowered = total_class(zero_lowered, one_lowered, two_lowered);
  end

  assign closing_class = path_closing ? closing_class_lowered : closing_class_held;

  // The settled closing row takes the write port in a cycle without a row
  // update, so its flops need no bypass. If updates keep it waiting, the
  // concentrator leaves out one cycle.
  assign release_row = closing_settled && !path_row && !path_closing && !link_flip;

  weft_clock_gate u_closing_gate (
    .clk       (clk),
    .enable    (advance || inc_closing || path_closing || link_flip),
    .test_mode (test_mode),
    .gclk      (closing_clock)
  );

  always_ff @(posedge closing_clock) begin
    if (advance) begin
      closing_row <= open_next;
    end else begin
      closing_row <= closing_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing_valid <= 1'b0;
      closing_wait  <= '0;
      close_ready   <= 1'b0;
      bubble        <= 1'b0;
    end else begin
      if (advance) begin
        closing_valid <= 1'b1;
        closing_epoch <= open_epoch;
        closing_wait  <= LATE_W'(LATE_CYCLES);
      end else if (release_row) begin
        closing_valid <= 1'b0;
      end else if (closing_wait != '0) begin
        closing_wait <= closing_wait - 1'b1;
      end
      close_ready <= !advance && (release_row || !closing_valid);
      bubble      <= closing_settled && !release_row && !advance;
    end
  end

  // --------------------------------------------------------------------------
  // Row register and counter macro
  // --------------------------------------------------------------------------
  row_t                row_data;
  logic [EPOCH_W-1:0]  row_epoch;
  logic                row_valid;
  row_t                written_data;
  logic [EPOCH_W-1:0]  written_epoch;
  logic                written_valid;
  row_t                read_data;
  row_t                row_base;
  row_t                row_next;
  logic [SEGMENTS-1:0] row_underflow;
  logic                row_hit;
  logic                written_hit;
  logic                evict;
  logic                write_enable;
  logic [EPOCH_W-1:0]  write_epoch;
  row_t                write_data;
  logic                row_clock;
  logic                written_clock;
  logic [1:0]          row_class_next;

  assign row_hit     = row_valid && (row_epoch == update_epoch);
  assign written_hit = written_valid && (written_epoch == update_epoch);

  // A row written on the edge that read it comes from the written copy
  assign row_base = row_hit ? row_data : (written_hit ? written_data : read_data);

  always_comb begin
    for (int d = 0; d < SEGMENTS; d++) begin
      row_next[d] = (row_base[d] < COUNTER_W'(update_decrement[d]))
                  ? '0
                  : row_base[d] - COUNTER_W'(update_decrement[d]);
    end
    if (update_clear) begin
      row_next[SEGMENT] = '0;
    end
  end

  // Exact class of the lowered row, from the base and the decrement so that
  // the subtraction stays off the path behind the macro read.
  always_comb begin
    logic [SEGMENTS-1:0] zero;
    logic [SEGMENTS-1:0] one;
    logic [SEGMENTS-1:0] two;
    for (int d = 0; d < SEGMENTS; d++) begin
      logic high_zero;
      high_zero = row_base[d][COUNTER_W-1:DECREMENT_W] == '0;
      zero[d]   = high_zero && (row_base[d][DECREMENT_W-1:0] <= update_decrement[d]);
      row_underflow[d] = high_zero && (row_base[d][DECREMENT_W-1:0] < update_decrement[d]);
      one[d]    = high_zero && (row_base[d][DECREMENT_W-1:0] == update_decrement[d] + DECREMENT_W'(1));
      two[d]    = high_zero && (row_base[d][DECREMENT_W-1:0] == update_decrement[d] + DECREMENT_W'(2));
      if (update_clear && d == SEGMENT) begin
        zero[d] = 1'b1;
        one[d]  = 1'b0;
        two[d]  = 1'b0;
      end
    end
    row_class_next = total_class(zero, one, two);
  end

  assign evict        = path_row && row_valid && !row_hit;
  assign write_enable = evict || release_row;
  assign write_epoch  = release_row ? closing_epoch : row_epoch;
  assign write_data   = release_row ? closing_row : row_data;

  weft_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (path_row),
    .test_mode (test_mode),
    .gclk      (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data  <= row_next;
    row_epoch <= update_epoch;
  end

  // A row left over from the previous lap of an epoch number is dropped
  // when that number opens again, so it never overwrites the new row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (path_row) begin
      row_valid <= !(advance && (update_epoch == current_epoch));
    end else if (advance && (row_epoch == current_epoch)) begin
      row_valid <= 1'b0;
    end
  end

  weft_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (write_enable),
    .test_mode (test_mode),
    .gclk      (written_clock)
  );

  always_ff @(posedge written_clock) begin
    written_data  <= write_data;
    written_epoch <= write_epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_enable;
    end
  end

  weft_regfile_128x64 u_counters (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (conc_valid),
    .raddr     (conc_epoch),
    .rdata     (read_data),
    .wen       (write_enable),
    .waddr     (write_epoch),
    .wdata     (write_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_underflow <= 1'b0;
    end else begin
      err_underflow <= (path_row && !update_clear && (row_underflow != '0))
                    || (open_underflow != '0)
                    || (closing_underflow != '0);
    end
  end

  // ==========================================================================
  // Outstanding counts and zero flags
  // ==========================================================================
  logic               load_valid;
  logic [EPOCH_W-1:0] load_epoch;
  logic [1:0]         load_class;
  logic [1:0]         held_class;
  logic [1:0]         central_class;

  // The row register and the settled closing row give exact counts. They
  // are registered before they reach the count array, which keeps the
  // macro read and the class test off the wide fan-out. A registered count
  // can miss one concentrator update of its epoch and then overstates it,
  // which never sets a flag early, and the next load is exact again. A load
  // for an epoch that opens meanwhile is dropped.
  assign load_valid    = (path_row || (closing_settled && !advance))
                      && !(advance && (load_epoch == current_epoch));
  assign load_epoch    = path_row ? update_epoch : closing_epoch;
  assign load_class    = path_row ? row_class_next : closing_class;
  assign central_class = sweep_go ? MANY : count_after(held_class, by_one);

  // Epoch decoders, split in two predecoded halves. The concentrator
  // epoch is decoded per candidate ahead of the selection, because every
  // selected candidate carries the same epoch.
  logic [CANDIDATES-1:0][EPOCHS/8-1:0] candidate_high;
  logic [CANDIDATES-1:0][7:0]          candidate_low;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int h = 0; h < EPOCHS / 8; h++) begin
        candidate_high[i][h] = candidate_epoch[i][EPOCH_W-1:3] == (EPOCH_W-3)'(h);
      end
      for (int l = 0; l < 8; l++) begin
        candidate_low[i][l] = candidate_epoch[i][2:0] == 3'(l);
      end
    end
  end

  logic [EPOCHS/8-1:0] conc_high;
  logic [7:0]          conc_low;
  logic [EPOCHS/8-1:0] load_high;
  logic [7:0]          load_low;
  logic [EPOCHS/8-1:0] held_high;
  logic [7:0]          held_low;
  logic [EPOCHS/8-1:0] open_high;
  logic [7:0]          open_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_high <= '0;
    end else begin
      held_high <= load_high;
    end
  end

  always_ff @(posedge clk) begin
    held_low   <= load_low;
    held_class <= load_class;
  end

  always_comb begin
    for (int h = 0; h < EPOCHS / 8; h++) begin
      conc_high[h] = sweep_go && (sweep_epoch[EPOCH_W-1:3] == (EPOCH_W-3)'(h));
      for (int i = 0; i < CANDIDATES; i++) begin
        conc_high[h] = conc_high[h] || (selected[i] && candidate_high[i][h]);
      end
      load_high[h] = load_valid && (load_epoch[EPOCH_W-1:3] == (EPOCH_W-3)'(h));
      open_high[h] = advance && (current_epoch[EPOCH_W-1:3] == (EPOCH_W-3)'(h));
    end
    for (int l = 0; l < 8; l++) begin
      conc_low[l] = sweep_go && (sweep_epoch[2:0] == 3'(l));
      for (int i = 0; i < CANDIDATES; i++) begin
        conc_low[l] = conc_low[l] || (selected[i] && candidate_low[i][l]);
      end
      load_low[l] = load_epoch[2:0] == 3'(l);
      open_low[l] = current_epoch[2:0] == 3'(l);
    end
  end

  for (genvar e = 0; e < EPOCHS; e++) begin : epoch_state
    logic       opening;
    logic       conc_hit;
    logic       load_hit;
    logic [1:0] count;
    logic [1:0] lowered;
    logic [1:0] count_next;

    assign opening  = open_high[e/8] && open_low[e%8];
    assign conc_hit = conc_high[e/8] && conc_low[e%8];
    assign load_hit = held_high[e/8] && held_low[e%8];

    assign lowered = {count[1] && count[0], count[1] && (count[0] || by_one)};

    // Both hits on one epoch mean the load and the concentrator update
    // meet, which is decided here from the early load decode.
    always_comb begin
      if (conc_hit) begin
        count_next = (load_hit || sweep_go) ? central_class : lowered;
      end else if (load_hit) begin
        count_next = held_class;
      end else begin
        count_next = count;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || opening) begin
        count         <= MANY;
        zero_flags[e] <= 1'b0;
      end else begin
        count         <= count_next;
        zero_flags[e] <= zero_flags[e] || (count_next == 2'd0);
      end
    end
  end

  // ==========================================================================
  // Link-reset sweep
  // ==========================================================================

  // After a generation flip every closed row in the macro loses its sibling
  // counter. The sweep walks down from the newest such row and stops at
  // oldest-open, because older rows have retired and may be reused.
  logic [EPOCH_W-1:0] sweep_top;
  logic [EPOCH_W-1:0] sweep_first;
  logic               sweep_empty;

  assign sweep_first   = ((advance || !closing_valid) ? open_epoch : closing_epoch) - 1'b1;
  assign sweep_empty   = sweep_first + 1'b1 == oldest;
  assign sweep_retired = (oldest == sweep_top + 1'b1)
                      || ((sweep_epoch - oldest) > (sweep_top - oldest));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (link_flip) begin
      sweep_active <= !sweep_empty;
      sweep_epoch  <= sweep_first;
      sweep_top    <= sweep_first;
    end else if (sweep_active && sweep_retired) begin
      sweep_active <= 1'b0;
    end else if (sweep_go) begin
      sweep_active <= sweep_epoch != oldest;
      sweep_epoch  <= sweep_epoch - 1'b1;
    end
  end

endmodule
