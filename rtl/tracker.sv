// ============================================================================
// tracker.sv : posted-write counts per epoch for one segment
// ============================================================================

module tracker
  import weft_pkg::*;
#(
  parameter int SEGMENT     = 0,
  parameter int QUEUE_DEPTH = 5,
  parameter int LATE_CYCLES = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // Acknowledgements at the segment ports
  input  logic [SEGMENTS-1:0]                    ack_in_valid,
  input  logic [SEGMENTS-1:0]                    ack_in_ready,
  input  logic [SEGMENTS-1:0][TAG_W-1:0]         ack_in_tag,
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
  input  logic                                   sibling_clear,
  input  logic [EPOCH_W-1:0]                     oldest,
  output logic                                   close_ready,
  output logic                                   force_close,
  output logic [EPOCHS-1:0]                      zero_flags,
  output logic                                   err_underflow
);

  localparam int ARRIVALS     = SEGMENTS + MESSAGE_SLOTS;
  localparam int PAIRS        = MESSAGE_SLOTS * (MESSAGE_SLOTS - 1) / 2;
  localparam int QUEUE_W      = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_W      = SEGMENT_W + EPOCH_W;
  localparam int DECREMENT_W  = 4;
  localparam int LATE_W       = 2;

  localparam logic [SEGMENT_W-1:0] OWN = SEGMENT_W'(SEGMENT);

  typedef logic [SEGMENTS-1:0][COUNTER_W-1:0]   row_t;
  typedef logic [SEGMENTS-1:0][DECREMENT_W-1:0] decrement_t;

  // Outstanding counts: 0 to 6 are exact, 7 means seven or more
  localparam int               COUNT_W = 3;
  localparam logic [COUNT_W-1:0] MANY  = '1;

  // --------------------------------------------------------------------------
  // Counter arithmetic
  // --------------------------------------------------------------------------

  // An acknowledgement without a matching count leaves the counter at zero.
  // The low nibble takes the arithmetic, the upper bits only step by one.
  function automatic logic [COUNTER_W:0] lower(
    input logic [COUNTER_W-1:0]   count,
    input logic                   increment,
    input logic [DECREMENT_W-1:0] decrement
  );
    logic [DECREMENT_W+1:0]           low;
    logic [COUNTER_W-DECREMENT_W-1:0] high;
    low  = {2'b00, count[DECREMENT_W-1:0]} + (DECREMENT_W+2)'(increment) - {2'b00, decrement};
    high = count[COUNTER_W-1:DECREMENT_W];
    if (low[DECREMENT_W+1]) begin
      if (high == '0) begin
        lower = {1'b1, {COUNTER_W{1'b0}}};
      end else begin
        lower = {1'b0, high - 1'b1, low[DECREMENT_W-1:0]};
      end
    end else if (low[DECREMENT_W]) begin
      if (&high) begin
        lower = {1'b0, {COUNTER_W{1'b1}}};
      end else begin
        lower = {1'b0, high + 1'b1, low[DECREMENT_W-1:0]};
      end
    end else begin
      lower = {1'b0, high, low[DECREMENT_W-1:0]};
    end
  endfunction


  function automatic logic [DECREMENT_W-1:0] count_four(input logic [3:0] bits);
    count_four = (DECREMENT_W'(bits[0]) + DECREMENT_W'(bits[1]))
               + (DECREMENT_W'(bits[2]) + DECREMENT_W'(bits[3]));
  endfunction

  // Entries that lowered a count are summed in thermometer code (bit k set
  // when the sum is above k), saturated at seven. A merge of two such codes
  // is two gates deep, where a binary sum ripples.
  localparam int TALLY_W = 7;

  typedef logic [TALLY_W-1:0] tally_t;

  function automatic tally_t tally_sum(input tally_t first, input tally_t second);
    logic [TALLY_W:0] x;
    logic [TALLY_W:0] y;
    x = {first, 1'b1};
    y = {second, 1'b1};
    tally_sum = '0;
    for (int k = 1; k <= TALLY_W; k++) begin
      for (int i = 0; i <= k; i++) begin
        tally_sum[k-1] = tally_sum[k-1] | (x[i] & y[k-i]);
      end
    end
  endfunction

  function automatic tally_t tally_four(input logic [3:0] bits);
    tally_four = tally_sum(tally_sum(tally_t'(bits[0]), tally_t'(bits[1])),
                           tally_sum(tally_t'(bits[2]), tally_t'(bits[3])));
  endfunction

  function automatic logic [COUNT_W-1:0] tally_count(input tally_t tally);
    logic [TALLY_W:0] above;
    above = {1'b0, tally};
    tally_count = '0;
    for (int k = 0; k < TALLY_W; k++) begin
      if (above[k] && !above[k+1]) begin
        tally_count = tally_count | COUNT_W'(k + 1);
      end
    end
  endfunction

  // First waiting slot of a message, the slots that share its epoch and
  // their number
  function automatic logic [EPOCH_W+MESSAGE_SLOTS+DECREMENT_W-1:0] slot_pick(
    input logic [MESSAGE_SLOTS-1:0]              mask,
    input logic [MESSAGE_SLOTS-1:0][EPOCH_W-1:0] epochs,
    input logic [PAIRS-1:0]                      pairs
  );
    logic [MESSAGE_SLOTS*MESSAGE_SLOTS-1:0] same;
    logic [MESSAGE_SLOTS-1:0]               group;
    logic [EPOCH_W-1:0]                     epoch;
    logic                                   found;
    int                                     pair;
    pair = 0;
    same = '0;
    for (int k = 0; k < MESSAGE_SLOTS; k++) begin
      same[k*MESSAGE_SLOTS+k] = 1'b1;
      for (int m = k + 1; m < MESSAGE_SLOTS; m++) begin
        same[k*MESSAGE_SLOTS+m] = pairs[pair];
        same[m*MESSAGE_SLOTS+k] = pairs[pair];
        pair++;
      end
    end
    group = '0;
    epoch = '0;
    found = 1'b0;
    for (int k = 0; k < MESSAGE_SLOTS; k++) begin
      if (mask[k] && !found) begin
        group = same[k*MESSAGE_SLOTS +: MESSAGE_SLOTS] & mask;
        epoch = epochs[k];
        found = 1'b1;
      end
    end
    slot_pick = {epoch, group, count_four(group)};
  endfunction

  // Exact total of the lowered row up to six, else MANY. A counter above
  // the low nibble counts as MANY, which only overstates.
  function automatic logic [COUNT_W+1:0] lowered_status(
    input row_t       row,
    input decrement_t decrement,
    input logic       clear
  );
    logic [SEGMENTS-1:0] zero;
    logic [SEGMENTS-1:0] under;
    logic [COUNT_W+1:0]  total;
    logic [COUNT_W-1:0]  total_class;
    total = '0;
    for (int d = 0; d < SEGMENTS; d++) begin
      counter_t               count;
      logic                   high_zero;
      logic [DECREMENT_W-1:0] left;
      logic [COUNT_W-1:0]     part;
      count     = row[d];
      high_zero = count[COUNTER_W-1:DECREMENT_W] == '0;
      zero[d]   = high_zero && (count[DECREMENT_W-1:0] <= decrement[d]);
      under[d]  = high_zero && (count[DECREMENT_W-1:0] < decrement[d]);
      left      = count[DECREMENT_W-1:0] - decrement[d];
      if (clear && d == SEGMENT) begin
        zero[d] = 1'b1;
        part    = '0;
      end else if (!high_zero) begin
        part = MANY;
      end else if (zero[d]) begin
        part = '0;
      end else if (left >= DECREMENT_W'(MANY)) begin
        part = MANY;
      end else begin
        part = left[COUNT_W-1:0];
      end
      total = total + (COUNT_W+2)'(part);
    end
    total_class    = (total >= (COUNT_W+2)'(MANY)) ? MANY : total[COUNT_W-1:0];
    lowered_status = {under != '0, &zero, total_class};
  endfunction

  // Zero test of the lowered row alone, away from the class sum
  function automatic logic lowered_zero(
    input row_t       row,
    input decrement_t decrement,
    input logic       clear
  );
    lowered_zero = 1'b1;
    for (int d = 0; d < SEGMENTS; d++) begin
      if (!(clear && d == SEGMENT)) begin
        lowered_zero = lowered_zero
                    && row[d][COUNTER_W-1:DECREMENT_W] == '0
                    && row[d][DECREMENT_W-1:0] <= decrement[d];
      end
    end
  endfunction

  // Epoch decoded in two one-hot parts, eight epochs to a group
  function automatic logic [EPOCHS/8-1:0] group_of(input logic [EPOCH_W-1:0] epoch);
    group_of = (EPOCHS/8)'(1) << epoch[EPOCH_W-1:3];
  endfunction

  function automatic logic [7:0] index_of(input logic [EPOCH_W-1:0] epoch);
    index_of = 8'(1) << epoch[2:0];
  endfunction

  function automatic logic flag_lookup(
    input logic [EPOCHS/8-1:0] group,
    input logic [7:0]          index,
    input logic [EPOCHS-1:0]   flags
  );
    flag_lookup = 1'b0;
    for (int h = 0; h < EPOCHS / 8; h++) begin
      flag_lookup = flag_lookup || (group[h] && ((index & flags[8*h +: 8]) != '0));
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
  logic                 release_row;
  logic                 evict;
  logic [EPOCHS-1:0]    many_flags;
  logic [COUNT_W-1:0][EPOCHS-1:0] count_bits;
  logic [EPOCHS/8-1:0]  held_high;
  logic [7:0]           held_low;
  logic [EPOCH_W-1:0]   load_epoch;
  logic [EPOCH_W-1:0]   lowered_epoch;
  logic [EPOCH_W-1:0]   lowered_epoch_n;
  logic [EPOCH_W-1:0]   message_epoch;
  logic [EPOCH_W-1:0]   message_epoch_n;
  tally_t [SEGMENTS-1:0] port_lowered;
  logic [SEGMENTS-1:0]  port_lowering;
  logic [COUNT_W-1:0]   arrive_class_n;
  logic [COUNT_W-1:0]   arrive_lowered_n;
  logic                 arrive_under_n;
  logic [COUNT_W-1:0]   arrive_held_count;
  logic                 arrive_held_many;
  logic                 arrive_held_under;
  logic [EPOCHS/8-1:0]  direct_high;
  logic [7:0]           direct_low;
  logic [ARRIVALS-1:0][COUNT_W-1:0] arrive_size;
  logic [EPOCH_W-1:0]   open_span;
  logic                 open_wrapped;
  logic                 load_row;
  logic [EPOCH_W-1:0]   update_epoch;
  logic                 row_zero_next;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic [SEGMENTS-1:0]            ack_valid;
  logic [SEGMENTS-1:0][TAG_W-1:0] ack_tag;

  // Each tracker loads its own copy of the four acknowledgement port
  // registers from the segment ports, as the ingresses load theirs. The
  // ingresses sit at their segments and the trackers at the centre, so the
  // copy takes that wire in the port cycle and the concentrator starts from
  // flops beside it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= '0;
    end else begin
      ack_valid <= ack_in_valid & ack_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    ack_tag <= ack_in_tag;
  end

  // Each port's epoch is also registered decoded, so that the flag
  // look-ups and the count array start from flops instead of decoding
  // behind the port registers
  logic [SEGMENTS-1:0][EPOCHS/8-1:0]      ack_group;
  logic [SEGMENTS-1:0][7:0]               ack_index;
  logic [SEGMENTS-1:0][7:0]               count_index_n;
  logic [SEGMENTS-1:0][EPOCH_W-1:0]       age_epoch_n;

  always_ff @(posedge clk) begin
    for (int p = 0; p < SEGMENTS; p++) begin
      ack_group[p] <= group_of(ack_in_tag[p][TAG_EPOCH_LSB +: EPOCH_W]);
      ack_index[p] <= index_of(ack_in_tag[p][TAG_EPOCH_LSB +: EPOCH_W]);
    end
  end

  // The zero and seven-or-more look-ups ahead of the concentrator's rank
  // take their own copies of the low index, so that each copy drives one
  // look-up without a buffer tree. Both copies have a reset and the zero
  // copy is inverted, so that synthesis keeps them apart from the port
  // registers and the decrements' copy. A high bit drives one gate of each
  // look-up, so the high part is shared.
  logic [SEGMENTS-1:0][7:0]               zero_index_n;
  logic [SEGMENTS-1:0][7:0]               many_index;

  always_ff @(posedge clk) begin
    for (int p = 0; p < SEGMENTS; p++) begin
      if (!rst_n) begin
        zero_index_n[p] <= '1;
        many_index[p]   <= '0;
      end else begin
        zero_index_n[p] <= ~index_of(ack_in_tag[p][TAG_EPOCH_LSB +: EPOCH_W]);
        many_index[p]   <= index_of(ack_in_tag[p][TAG_EPOCH_LSB +: EPOCH_W]);
      end
    end
  end

  // The count array's arrival decrements take their own inverted copy of
  // the low index, which halves the load on the count look-ups' copy
  always_ff @(posedge clk) begin
    for (int p = 0; p < SEGMENTS; p++) begin
      count_index_n[p] <= ~index_of(ack_in_tag[p][TAG_EPOCH_LSB +: EPOCH_W]);
    end
  end

  // The age order and the pending test take their own inverted copy of the
  // port epochs, so that synthesis keeps it apart from the port registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < SEGMENTS; p++) begin
      age_epoch_n[p] <= ~ack_in_tag[p][TAG_EPOCH_LSB +: EPOCH_W];
    end
  end

  // ==========================================================================
  // Source queues
  // ==========================================================================
  localparam int SOURCES = 2 * SEGMENTS + 1;
  localparam int HEADS   = SEGMENTS;
  localparam int SLOT    = 2 * SEGMENTS;

  // Concentrator sources: the port registers, the queue heads and the head
  // message of the sibling-die queue
  logic [SOURCES-1:0]                   source_valid;
  logic [SOURCES-1:0][EPOCH_W-1:0]      source_epoch;
  logic [SOURCES-1:0][EPOCH_W-1:0]      source_age;
  logic [SOURCES-1:0]                   source_urgent;
  logic [SOURCES-1:0]                   taken;

  logic [SEGMENTS-1:0]                  port_arrive;
  logic [SEGMENTS-1:0][SEGMENT_W-1:0]   arrive_dest;
  logic [SEGMENTS-1:0][SEGMENT_W-1:0]   head_dest;
  logic [SEGMENTS-1:0]                  head_live;
  logic [SEGMENTS-1:0]                  port_done;
  logic [SEGMENTS-1:0]                  port_live;
  logic [1:0][SEGMENTS-1:0]             port_waiting;
  logic [SEGMENTS-1:0]                  port_underflow;

  // Every stored arrival is written into a ring that never moves, and the
  // head entry has its own register. The arrival in the port register is
  // offered to the concentrator in its own cycle instead of the head when
  // the queue is empty, when the head is dropped, or when only the arrival
  // has a count of seven or more. It is stored only when it is not taken,
  // at the tail, since row updates may be served in any order. This saves
  // the row update of a count of seven or more a cycle. ack_hold keeps two
  // entries in reserve.
  for (genvar p = 0; p < SEGMENTS; p++) begin : port_queue
    logic                                arrive;
    logic                                arrive_first;
    logic                                port_valid;
    logic                                store;
    logic [ENTRY_W-1:0]                  arrive_entry;
    logic [EPOCH_W-1:0]                  ack_epoch;
    logic [EPOCH_W-1:0]                  age_epoch;
    logic [QUEUE_DEPTH-1:0][ENTRY_W:0]   entries;
    logic [ENTRY_W:0]                    stored_entry;
    logic [ENTRY_W-1:0]                  head_entry;
    logic [ENTRY_W:0]                    next_entry;
    logic                                head_needs;
    logic [QUEUE_W-1:0]                  head;
    logic [QUEUE_W-1:0]                  head_after;
    logic [QUEUE_W-1:0]                  tail;
    logic [QUEUE_W-1:0]                  tail_after;
    logic [QUEUE_W:0]                    count;
    logic [QUEUE_W:0]                    count_kept;
    logic [QUEUE_W:0]                    count_stored;
    logic [QUEUE_W:0]                    count_next;
    logic                                storage_clock;
    logic [EPOCHS/8-1:0]                 arrive_group;
    logic [7:0]                          arrive_index;
    logic [EPOCHS/8-1:0]                 head_group;
    logic [7:0]                          head_index;
    logic [COUNT_W-1:0]                  arrive_count;
    logic                                arrive_zero;
    logic                                arrive_held;
    logic                                arrive_many;
    logic                                arrive_needs;
    logic                                arrive_take;
    logic                                arrive_fits;
    logic                                arrive_emptied;
    logic                                arrive_update;
    logic                                arrive_last;
    logic                                arrive_urgent;
    logic                                arrive_pending;
    logic                                arrive_void;
    logic                                head_zero;
    logic                                head_urgent;

    assign arrive       = ack_valid[p] && (ack_tag[p][TAG_SOURCE_LSB +: SEGMENT_W] == OWN);
    assign arrive_entry = ack_tag[p][TAG_EPOCH_LSB +: ENTRY_W];
    assign ack_epoch    = arrive_entry[EPOCH_W-1:0];

    assign port_arrive[p]       = arrive;
    assign arrive_dest[p]       = arrive_entry[EPOCH_W +: SEGMENT_W];
    assign head_dest[p]         = head_entry[EPOCH_W +: SEGMENT_W];

    // Flag lookups
    assign arrive_group    = ack_group[p];
    assign arrive_index    = ack_index[p];
    for (genvar b = 0; b < COUNT_W; b++) begin : count_lookup
      assign arrive_count[b] = flag_lookup(arrive_group, arrive_index, count_bits[b]);
    end
    assign arrive_zero     = flag_lookup(arrive_group, ~zero_index_n[p], zero_flags);
    assign arrive_many     = flag_lookup(arrive_group, many_index[p], many_flags);
    assign head_zero       = flag_lookup(head_group, head_index, zero_flags);
    assign age_epoch       = ~age_epoch_n[p];
    assign arrive_urgent   = arrive_many && age_epoch != open_epoch;
    assign head_urgent     = (head_needs || count > (QUEUE_W+1)'(1)) && head_entry[EPOCH_W-1:0] != open_epoch;

    // An acknowledgement of an epoch outside oldest-open to the open epoch,
    // or of a zero count, has no count whatever its row holds. It is counted
    // as an underflow here and never reaches a row, since rows of unused
    // epochs keep their power-up contents and finished rows keep a stale
    // total. The window can wrap, so each bound is compared apart and the
    // wrap picks the result, which keeps the subtraction of the window span
    // off the rank.
    assign arrive_pending = open_wrapped ? (age_epoch >= oldest || age_epoch <= open_epoch)
                                         : (age_epoch >= oldest && age_epoch <= open_epoch);
    assign arrive_void    = arrive_zero || !arrive_pending;
    assign port_live[p]   = arrive && !arrive_void;

    // An acknowledgement that brings an exact count to zero is not stored,
    // because its epoch's row is rewritten when the epoch next closes. The
    // count after this edge is formed here as the count array forms it,
    // from the count, the held load and the other arrivals of the epoch, so
    // the arrival needs no lookup of the whole array. The zero total of the
    // row register comes in last.
    // The base reads seven or more exactly when the held load does and
    // either the lookup does or the load underflowed, so that flag needs no
    // compare with the held count. Both outcomes of the base against the
    // arrival's own number are formed ahead of the lookup.
    assign arrive_held    = (held_high & arrive_group) != '0 && (held_low & arrive_index) != '0;
    assign arrive_needs   = arrive_held ? (arrive_held_many && (arrive_many || arrive_held_under)) : arrive_many;
    assign arrive_take    = arrive_held && (arrive_held_under || arrive_held_count < arrive_count);
    assign arrive_fits    = arrive_take ? (arrive_held_count <= arrive_size[p]) : (arrive_count <= arrive_size[p]);
    assign arrive_emptied = arrive_zero || (!arrive_needs && arrive_fits);
    assign arrive_update  = load_row && update_epoch == ack_epoch;
    assign arrive_last    = arrive_emptied || (arrive_update && row_zero_next);

    // Offer
    assign port_valid     = count != '0;
    assign head_live[p]   = port_valid && !head_zero;
    assign arrive_first   = port_live[p] && (!head_live[p] || (arrive_urgent && !head_urgent));

    assign source_valid[p]        = arrive_first && !sweep_active;
    assign source_epoch[p]        = ack_epoch;
    assign source_age[p]          = age_epoch;
    assign source_urgent[p]       = arrive_urgent;
    assign source_valid[HEADS+p]  = head_live[p] && !arrive_first && !sweep_active;
    assign source_epoch[HEADS+p]  = head_entry[EPOCH_W-1:0];
    assign source_age[HEADS+p]    = head_entry[EPOCH_W-1:0];
    assign source_urgent[HEADS+p] = head_urgent;

    // Queue
    assign store        = port_live[p] && !taken[p] && !arrive_last;
    assign head_after   = (head == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;
    assign tail_after   = (tail == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : tail + 1'b1;
    assign stored_entry = {arrive_needs, arrive_entry};
    assign next_entry   = (count > (QUEUE_W+1)'(1)) ? entries[head_after] : stored_entry;
    assign port_done[p] = taken[HEADS+p] || (port_valid && head_zero);

    // An entry stored while its count read seven or more is part of the row
    // total, so its epoch cannot reach zero before it is served. Finding the
    // flag set at the head means it had no count. A last acknowledgement
    // that is not taken while its row register reaches zero had none either.
    assign port_underflow[p] = (arrive && arrive_void)
                            || (port_live[p] && !taken[p] && arrive_update && row_zero_next)
                            || (port_valid && head_zero && head_needs);

    // Entries of the load's epoch that lowered its count when they arrived.
    // The arrival in the port register ends in the lookups, so it is kept
    // out of the queue's sum and joins the total at its last merge.
    logic [QUEUE_DEPTH:0] lowered;

    logic [EPOCH_W-1:0] epoch_copy;

    assign epoch_copy       = (p < SEGMENTS / 2) ? lowered_epoch : ~lowered_epoch_n;
    assign port_lowering[p] = port_live[p] && !arrive_needs && ack_epoch == epoch_copy;
    assign lowered[0]       = port_valid && !head_needs && head_entry[EPOCH_W-1:0] == epoch_copy;

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : ring_lowered
      logic [QUEUE_W-1:0] offset;
      assign offset         = (QUEUE_W'(j) >= head) ? QUEUE_W'(j) - head : QUEUE_W'(j + QUEUE_DEPTH) - head;
      assign lowered[j + 1] = offset != '0 && (QUEUE_W+1)'(offset) < count
                           && !entries[j][ENTRY_W] && entries[j][EPOCH_W-1:0] == epoch_copy;
    end

    assign port_lowered[p] = tally_sum(tally_four(lowered[3:0]), tally_four({2'b00, lowered[QUEUE_DEPTH:4]}));

    // Both outcomes of the store are formed ahead of it
    assign count_kept   = count - (QUEUE_W+1)'(port_done[p]);
    assign count_stored = count_kept + 1'b1;
    assign count_next   = store ? count_stored : count_kept;

    // The hold reads the two take bits of this port in its last gates
    // instead of the wide store and done nets. At most one of them is set,
    // and a done head implies a queued entry. Each candidate includes the
    // kept entry of a count of seven or more.
    logic [1:0] live_store;
    logic       head_dropped;
    logic       wait_stored;
    logic       wait_kept;
    logic       wait_done_stored;
    logic       wait_done_kept;
    logic [1:0] wait_head_taken;
    logic       wait_arrive_taken;
    logic [1:0] wait_untaken;

    assign head_dropped      = port_valid && head_zero;
    assign wait_stored       = count != '0 || arrive_needs;
    assign wait_kept         = count > (QUEUE_W+1)'(1) || (count != '0 && head_needs);
    assign wait_done_stored  = count > (QUEUE_W+1)'(1) || arrive_needs;
    assign wait_done_kept    = count > (QUEUE_W+1)'(2) || (count > (QUEUE_W+1)'(1) && entries[head_after][ENTRY_W]);
    assign wait_arrive_taken = head_dropped ? wait_done_kept : wait_kept;

    // One outcome for each result of the row register's zero test, which
    // picks between them in the hold's last gate
    for (genvar z = 0; z < 2; z++) begin : row_outcome
      assign live_store[z]      = port_live[p] && !arrive_emptied && !(z == 1 && arrive_update);
      assign wait_head_taken[z] = live_store[z] ? wait_done_stored : wait_done_kept;
      assign wait_untaken[z]    = head_dropped ? wait_head_taken[z] : (live_store[z] ? wait_stored : wait_kept);
      assign port_waiting[z][p] = taken[HEADS+p] ? wait_head_taken[z]
                                : taken[p]       ? wait_arrive_taken
                                :                  wait_untaken[z];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        head  <= '0;
        tail  <= '0;
      end else begin
        count <= count_next;
        head  <= port_done[p] ? head_after : head;
        tail  <= store ? tail_after : tail;
      end
    end

    // The head keeps its epoch decoded, so the flag lookups start from flops
    always_ff @(posedge clk) begin
      if (port_done[p]) begin
        {head_needs, head_entry} <= next_entry;
        head_group               <= group_of(next_entry[EPOCH_W-1:0]);
        head_index               <= index_of(next_entry[EPOCH_W-1:0]);
      end else if (count == '0) begin
        {head_needs, head_entry} <= stored_entry;
        head_group               <= arrive_group;
        head_index               <= arrive_index;
      end
    end

    // Every arrival is written at the tail, stored or not, and only a store
    // moves the tail. The tail entry is free, and so is the ring entry of the
    // head, whose copy is never read, so the write waits for no decision.
    weft_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive),
      .test_mode (test_mode),
      .gclk      (storage_clock)
    );

    always_ff @(posedge storage_clock) begin
      entries[tail] <= stored_entry;
    end
  end

  // Every port stops while any port queue of this tracker holds two entries
  // or an entry stored while its count read seven or more. The ports still
  // deliver two acknowledgements each after the hold is set, so a queue
  // holds at most four entries, and an accepted acknowledgement waits only
  // behind the epochs taken meanwhile. Holding until the last such entry is
  // served lets its row load make the count exact before the next
  // acknowledgement reaches the port registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_hold <= '1;
    end else begin
      ack_hold <= {SEGMENTS{row_zero_next ? port_waiting[1] != '0 : port_waiting[0] != '0}};
    end
  end

  // --------------------------------------------------------------------------
  // Sibling-die queue
  // --------------------------------------------------------------------------

  // Four messages deep: remote_hold stops the port at once, and two messages
  // can still be in the port's output register and the tracker's own copy
  // of it. The head message stays in the ring, and its own mask keeps the
  // slots that are still waiting.
  localparam int REMOTE_DEPTH = 4;

  // The head message offers the concentrator one candidate: the epoch of its
  // first waiting slot, with every slot of the same epoch. Equal slots are
  // found when the message arrives and kept as pair bits, and the next
  // candidate is prepared a cycle ahead, so the concentrator starts from
  // registers.
  logic [MESSAGE_SLOTS-1:0]                                slot_counted;
  logic [MESSAGE_SLOTS-1:0]                                slot_arrive;
  logic [MESSAGE_SLOTS-1:0][EPOCH_W-1:0]                   slot_arrive_epoch;
  logic [PAIRS-1:0]                                        slot_arrive_pairs;
  logic [REMOTE_DEPTH-1:0][MESSAGE_SLOTS-1:0]              remote_masks;
  logic [REMOTE_DEPTH-1:0][MESSAGE_SLOTS-1:0][EPOCH_W-1:0] remote_epochs;
  logic [REMOTE_DEPTH-1:0][PAIRS-1:0]                      remote_pairs;
  logic [REMOTE_DEPTH-1:0][MESSAGE_SLOTS-1:0]              remote_needs;
  logic [MESSAGE_SLOTS-1:0]                                slot_void;
  logic [MESSAGE_SLOTS-1:0]                                slot_needs;
  logic                                                    slot_underflow;
  logic [MESSAGE_SLOTS-1:0]                                head_mask;
  logic [MESSAGE_SLOTS-1:0][EPOCH_W-1:0]                   head_epochs;
  logic [PAIRS-1:0]                                        head_pairs;
  logic [MESSAGE_SLOTS-1:0]                                head_remaining;
  logic [MESSAGE_SLOTS-1:0]                                taken_mask;
  logic [EPOCH_W+MESSAGE_SLOTS+DECREMENT_W-1:0]            taken_pick;
  logic [MESSAGE_SLOTS-1:0]                                next_mask;
  logic [MESSAGE_SLOTS-1:0][EPOCH_W-1:0]                   next_epochs;
  logic [PAIRS-1:0]                                        next_pairs;
  logic [EPOCH_W-1:0]                                      slot_epoch;
  logic [MESSAGE_SLOTS-1:0]                                slot_group;
  logic [DECREMENT_W-1:0]                                  slot_size;
  logic [EPOCH_W+MESSAGE_SLOTS+DECREMENT_W-1:0]            remaining_pick;
  logic [EPOCH_W+MESSAGE_SLOTS+DECREMENT_W-1:0]            next_pick;
  logic                                                    slot_taken;
  logic                                                    slot_dropped;
  logic                                                    slot_done;
  logic [EPOCHS/8-1:0]                                     slot_epoch_group;
  logic [7:0]                                              slot_epoch_index;
  logic [1:0]                                              remote_head;
  logic [1:0]                                              remote_head_after;
  logic [1:0]                                              remote_tail;
  logic [2:0]                                              remote_count;
  logic [2:0]                                              remote_count_kept;
  logic [2:0]                                              remote_count_next;
  logic                                                    copy_valid;
  logic [MESSAGE_SLOTS-1:0]                                copy_slot_valid;
  logic [MESSAGE_SLOTS-1:0][TAG_W-1:0]                     copy_slot_tag;
  logic                                                    remote_stored;
  logic                                                    remote_push;
  logic                                                    remote_drain;
  logic                                                    remote_clock;

  // The slots of the flip cycle and every queued message are dropped, because
  // the sibling counters that they would lower are cleared when the quiet
  // state ends. A slot without a count is counted and dropped on arrival, as
  // at the ports, and a slot stored while its count read seven or more must
  // reach its row before the epoch can finish.

  // Message copy
  // The message port's output register lies far from three of the
  // trackers, so each takes its own copy before the flag look-ups. A copy
  // taken in the flip cycle is of the old generation and is not kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= remote_valid && !link_flip;
    end
  end

  always_ff @(posedge clk) begin
    if (remote_valid) begin
      copy_slot_valid <= remote_slot_valid;
      copy_slot_tag   <= remote_slot_tag;
    end
  end

  // Arrival matches
  // Every pair of arrivals (ports and message slots) compares its epochs
  // from a copy of the epochs kept for that alone, away from the fan-out of
  // the port and message copy registers. The copy is kept inverted, so that
  // synthesis does not merge it with them.
  logic [ARRIVALS-1:0][EPOCH_W-1:0]  match_epoch_n;
  logic [ARRIVALS-1:0][ARRIVALS-1:0] arrive_match;

  always_ff @(posedge clk) begin
    for (int p = 0; p < SEGMENTS; p++) begin
      match_epoch_n[p] <= ~ack_in_tag[p][TAG_EPOCH_LSB +: EPOCH_W];
    end
    if (remote_valid) begin
      for (int k = 0; k < MESSAGE_SLOTS; k++) begin
        match_epoch_n[SEGMENTS+k] <= ~remote_slot_tag[k][TAG_EPOCH_LSB +: EPOCH_W];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ARRIVALS; i++) begin
      for (int j = 0; j < ARRIVALS; j++) begin
        arrive_match[i][j] = (j != i) && (match_epoch_n[i] == match_epoch_n[j]);
      end
    end
  end

  // The message copy keeps its epochs decoded as well
  logic [MESSAGE_SLOTS-1:0][EPOCHS/8-1:0] copy_group;
  logic [MESSAGE_SLOTS-1:0][7:0]          copy_index;

  always_ff @(posedge clk) begin
    if (remote_valid) begin
      for (int k = 0; k < MESSAGE_SLOTS; k++) begin
        copy_group[k] <= group_of(remote_slot_tag[k][TAG_EPOCH_LSB +: EPOCH_W]);
        copy_index[k] <= index_of(remote_slot_tag[k][TAG_EPOCH_LSB +: EPOCH_W]);
      end
    end
  end

  for (genvar k = 0; k < MESSAGE_SLOTS; k++) begin : slot_decode
    logic [EPOCHS/8-1:0] group;
    logic [7:0]          index;
    logic                held;
    logic                many;

    assign group                = copy_group[k];
    assign index                = copy_index[k];
    assign held                 = (held_high & group) != '0 && (held_low & index) != '0;
    assign many                 = flag_lookup(group, index, many_flags);
    assign slot_counted[k]      = copy_valid
                               && copy_slot_valid[k]
                               && (copy_slot_tag[k][TAG_SOURCE_LSB +: SEGMENT_W] == OWN)
                               && (copy_slot_tag[k][TAG_DEST_LSB +: SEGMENT_W] == OWN);
    assign slot_arrive_epoch[k] = copy_slot_tag[k][TAG_EPOCH_LSB +: EPOCH_W];
    assign slot_void[k]         = flag_lookup(group, index, zero_flags)
                               || (EPOCH_W'(slot_arrive_epoch[k] - oldest) > open_span);
    // The count as the count array forms it after the held load of this
    // cycle, as at the ports
    assign slot_needs[k]        = held ? ((many || arrive_held_under) && arrive_held_many) : many;
    assign slot_arrive[k]       = slot_counted[k] && !slot_void[k] && !link_flip;
  end

  always_comb begin
    int pair;
    pair = 0;
    for (int k = 0; k < MESSAGE_SLOTS; k++) begin
      for (int m = k + 1; m < MESSAGE_SLOTS; m++) begin
        slot_arrive_pairs[pair] = arrive_match[SEGMENTS+k][SEGMENTS+m];
        pair++;
      end
    end
  end

  assign remote_stored     = remote_count != '0;
  assign head_remaining    = head_mask & ~slot_group;
  assign remote_drain      = slot_done && (head_remaining == '0);
  assign remote_push       = slot_arrive != '0;
  assign remote_count_kept = remote_count + 3'(remote_push);
  assign remote_count_next = remote_drain ? remote_count_kept - 1'b1 : remote_count_kept;
  assign remote_head_after = (remote_head == 2'(REMOTE_DEPTH - 1)) ? '0 : remote_head + 1'b1;

  assign next_mask   = (remote_count > 3'd1) ? remote_masks[remote_head_after] : slot_arrive;
  assign next_epochs = (remote_count > 3'd1) ? remote_epochs[remote_head_after] : slot_arrive_epoch;
  assign next_pairs  = (remote_count > 3'd1) ? remote_pairs[remote_head_after] : slot_arrive_pairs;

  assign head_epochs    = remote_epochs[remote_head];
  assign head_pairs     = remote_pairs[remote_head];
  assign remaining_pick = slot_pick(head_remaining, head_epochs, head_pairs);
  assign next_pick      = slot_pick(next_mask, next_epochs, next_pairs);

  // Both outcomes of the concentrator's choice are ready ahead of it
  assign taken_mask = (head_remaining == '0) ? next_mask : head_remaining;
  assign taken_pick = (head_remaining == '0) ? next_pick : remaining_pick;

  // Both outcomes of the hold are formed ahead of the concentrator's take
  logic remote_hold_drained;
  logic remote_hold_kept;
  logic remote_hold_taken;
  logic remote_hold_untaken;

  assign remote_hold_drained = remote_count_kept > 3'd2;
  assign remote_hold_kept    = remote_count_kept >= 3'd2;
  assign remote_hold_taken   = (head_remaining == '0) ? remote_hold_drained : remote_hold_kept;
  assign remote_hold_untaken = (slot_dropped && head_remaining == '0) ? remote_hold_drained : remote_hold_kept;

  always_ff @(posedge clk) begin
    if (!rst_n || link_flip) begin
      remote_count <= '0;
      remote_head  <= '0;
      remote_tail  <= '0;
      remote_hold  <= rst_n == 1'b0;
    end else begin
      remote_count <= remote_count_next;
      remote_hold  <= slot_taken ? remote_hold_taken : remote_hold_untaken;
      if (remote_drain) begin
        remote_head <= remote_head_after;
      end
      if (remote_push) begin
        remote_tail <= (remote_tail == 2'(REMOTE_DEPTH - 1)) ? '0 : remote_tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done) begin
      head_mask                           <= taken_mask;
      {slot_epoch, slot_group, slot_size} <= taken_pick;
      slot_epoch_group                    <= group_of(taken_pick[MESSAGE_SLOTS+DECREMENT_W +: EPOCH_W]);
      slot_epoch_index                    <= index_of(taken_pick[MESSAGE_SLOTS+DECREMENT_W +: EPOCH_W]);
    end else if (!remote_stored) begin
      head_mask                           <= next_mask;
      {slot_epoch, slot_group, slot_size} <= next_pick;
      slot_epoch_group                    <= group_of(next_pick[MESSAGE_SLOTS+DECREMENT_W +: EPOCH_W]);
      slot_epoch_index                    <= index_of(next_pick[MESSAGE_SLOTS+DECREMENT_W +: EPOCH_W]);
    end
  end

  // Slots of a flagged epoch are dropped without a row update
  assign slot_dropped = remote_stored && !link_flip
                     && flag_lookup(slot_epoch_group, slot_epoch_index, zero_flags);
  assign slot_done    = slot_taken || slot_dropped;

  assign slot_underflow = (slot_counted & slot_void) != '0
                       || (slot_dropped && (remote_needs[remote_head] & slot_group) != '0);

  // Waiting slots and arriving slots of the load's epoch that lowered its
  // count when they arrived
  logic [REMOTE_DEPTH:0][MESSAGE_SLOTS-1:0] remote_lowered;

  for (genvar i = 0; i < REMOTE_DEPTH; i++) begin : queued_message
    logic [1:0]               offset;
    logic [MESSAGE_SLOTS-1:0] mask;
    logic [MESSAGE_SLOTS-1:0] same;

    assign offset = 2'(i) - remote_head;
    assign mask   = (offset == '0) ? head_mask : remote_masks[i];
    for (genvar k = 0; k < MESSAGE_SLOTS; k++) begin : slot
      assign same[k] = remote_epochs[i][k] == ((i < REMOTE_DEPTH / 2) ? message_epoch : ~message_epoch_n);
    end
    assign remote_lowered[i] = (3'(offset) < remote_count) ? (mask & ~remote_needs[i] & same) : '0;
  end

  for (genvar k = 0; k < MESSAGE_SLOTS; k++) begin : arriving_slot
    assign remote_lowered[REMOTE_DEPTH][k] = slot_arrive[k] && !slot_needs[k] && slot_arrive_epoch[k] == message_epoch;
  end

  weft_clock_gate u_remote_gate (
    .clk       (clk),
    .enable    (remote_push),
    .test_mode (test_mode),
    .gclk      (remote_clock)
  );

  always_ff @(posedge remote_clock) begin
    remote_masks[remote_tail]  <= slot_arrive;
    remote_needs[remote_tail]  <= slot_arrive & slot_needs;
    remote_epochs[remote_tail] <= slot_arrive_epoch;
    remote_pairs[remote_tail]  <= slot_arrive_pairs;
  end

  // ==========================================================================
  // Concentrator
  // ==========================================================================
  logic [SOURCES-1:0]                     not_wrapped;
  logic [SOURCES-1:0][SOURCES-1:0]        older;
  logic [EPOCH_W-1:0]                     select_epoch;
  decrement_t                             select_decrement;
  logic                                   conc_valid;
  logic [EPOCH_W-1:0]                     conc_epoch;

  assign open_span    = open_epoch - oldest;
  assign open_wrapped = open_epoch < oldest;

  assign source_valid[SLOT]  = remote_stored && !link_flip && !slot_dropped && !sweep_active;
  assign source_epoch[SLOT]  = slot_epoch;
  assign source_age[SLOT]    = slot_epoch;
  assign source_urgent[SLOT] = slot_epoch != open_epoch;

  // Urgent sources come first: an arrival whose count reads seven or more,
  // a head stored at such a count or with an entry behind it, and the
  // message slot, each of a closed epoch. Among equals the oldest
  // epoch goes first, epochs at or above oldest-open before those that
  // wrapped below it, and every source of the chosen epoch is taken.
  // The age order needs only the epochs, so it is formed beside the flag
  // lookups, and the urgent flags meet it in the last gates.
  always_comb begin
    for (int x = 0; x < SOURCES; x++) begin
      not_wrapped[x] = source_age[x] >= oldest;
    end
    for (int x = 0; x < SOURCES; x++) begin
      for (int y = 0; y < SOURCES; y++) begin
        if (not_wrapped[x] != not_wrapped[y]) begin
          older[x][y] = not_wrapped[x];
        end else begin
          older[x][y] = source_age[x] <= source_age[y];
        end
      end
    end
  end

  always_comb begin
    for (int x = 0; x < SOURCES; x++) begin
      taken[x] = source_valid[x];
      for (int y = 0; y < SOURCES; y++) begin
        if (y != x) begin
          if (source_urgent[x] != source_urgent[y]) begin
            taken[x] = taken[x] && (!source_valid[y] || source_urgent[x]);
          end else begin
            taken[x] = taken[x] && (!source_valid[y] || older[x][y]);
          end
        end
      end
    end
  end

  assign slot_taken = taken[SLOT];

  // The taken sources share one epoch, so the update lowers each counter by
  // the number of taken sources for its destination
  always_comb begin
    select_epoch     = '0;
    select_decrement = '0;
    for (int x = 0; x < SOURCES; x++) begin
      select_epoch = select_epoch | (taken[x] ? source_epoch[x] : '0);
    end
    for (int d = 0; d < SEGMENTS; d++) begin
      logic [SEGMENTS-1:0] port_for;
      for (int p = 0; p < SEGMENTS; p++) begin
        port_for[p] = (taken[p] && arrive_dest[p] == SEGMENT_W'(d))
                   || (taken[HEADS+p] && head_dest[p] == SEGMENT_W'(d));
      end
      select_decrement[d] = count_four(port_for);
    end
    if (taken[SLOT]) begin
      select_decrement[SEGMENT] = select_decrement[SEGMENT] + slot_size;
    end
  end

  // Some source is taken whenever one is offered. An arrival without a
  // count is never offered, so the read enable waits for its count lookup.
  assign sweep_go   = sweep_active && !sweep_retired && !bubble;
  assign conc_valid = sweep_go
                   || (!sweep_active && (port_live != '0 || head_live != '0 || source_valid[SLOT]));
  assign conc_epoch = sweep_go ? sweep_epoch : select_epoch;

  // Row path of the update, decided against the open and closing epochs
  // that hold after this edge. Each source is compared ahead of the
  // selection, so the update register carries the path as a flop.
  logic [EPOCH_W-1:0]    open_after;
  logic [EPOCH_W-1:0]    closing_after;
  logic                  closing_valid_after;
  logic [SOURCES-1:0]    source_open;
  logic [SOURCES-1:0]    source_closing;
  logic                  conc_open;
  logic                  conc_closing;
  logic                  conc_row;

  assign open_after          = advance ? current_epoch : open_epoch;
  assign closing_after       = advance ? open_epoch : closing_epoch;
  assign closing_valid_after = advance || (closing_valid && !release_row);

  always_comb begin
    for (int x = 0; x < SOURCES; x++) begin
      source_open[x]    = source_epoch[x] == open_after;
      source_closing[x] = source_epoch[x] == closing_after;
    end
  end

  assign conc_open    = sweep_go ? (sweep_epoch == open_after) : ((taken & source_open) != '0);
  assign conc_closing = closing_valid_after && !conc_open
                     && (sweep_go ? (sweep_epoch == closing_after) : ((taken & source_closing) != '0));
  assign conc_row     = conc_valid && !conc_open && !conc_closing;

  // --------------------------------------------------------------------------
  // Update register
  // --------------------------------------------------------------------------
  decrement_t         update_decrement;
  logic               update_clear;
  logic               path_open;
  logic               path_closing;
  logic               path_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_open    <= 1'b0;
      path_closing <= 1'b0;
      path_row     <= 1'b0;
    end else begin
      path_open    <= conc_valid && conc_open;
      path_closing <= conc_valid && conc_closing;
      path_row     <= conc_row;
    end
  end

  // The count array takes its own copy of the row path, away from the row
  // register's wide fan-out. The copy has no reset, so that synthesis keeps
  // it apart, and the count array is held in reset meanwhile.
  always_ff @(posedge clk) begin
    load_row <= conc_row;
  end

  // The compares against the entries that lowered a count take their own
  // registers of the load epoch, which keeps their 48 loads off the load
  // decode and the row register's epoch. Ports 0 and 1 read one copy, ports
  // 2 and 3 an inverted one, and the message queue two more that have a
  // reset, so that synthesis keeps all four apart and each drives about a
  // dozen compares. Their reset value never counts, because no entry or
  // arrival is valid in the cycle after a reset.
  logic [EPOCH_W-1:0] lowered_epoch_next;

  assign lowered_epoch_next = conc_row ? conc_epoch : ((rst_n && advance) ? open_epoch : closing_epoch);

  always_ff @(posedge clk) begin
    lowered_epoch   <= lowered_epoch_next;
    lowered_epoch_n <= ~lowered_epoch_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_epoch   <= '0;
      message_epoch_n <= '1;
    end else begin
      message_epoch   <= lowered_epoch_next;
      message_epoch_n <= ~lowered_epoch_next;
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
  logic inc_open;
  logic inc_closing;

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
    // Their acknowledgements are discarded, so the counter is cleared once
    // the sibling's done shows that every one of them was acknowledged.
    if (sibling_clear) begin
      open_next[SEGMENT] = '0;
    end
  end

  weft_clock_gate u_open_gate (
    .clk       (clk),
    .enable    (!rst_n || inc_open || path_open || advance || sibling_clear),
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
        if (open_row[d] >= {{(COUNTER_W-4){1'b1}}, 4'd0}) begin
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
  logic                closing_clock;
  logic [COUNT_W-1:0]  closing_class;

  always_comb begin
    for (int d = 0; d < SEGMENTS; d++) begin
      {closing_underflow[d], closing_next[d]} = lower(closing_row[d],
                                                      inc_closing && (inc_dest == SEGMENT_W'(d)),
                                                      path_closing ? update_decrement[d] : '0);
    end
    if (sibling_clear) begin
      closing_next[SEGMENT] = '0;
    end
  end

  assign closing_settled = closing_valid && (closing_wait == '0);

  // Once settled the row takes no increments, so its class follows from the
  // row and the decrement without the subtraction. Both outcomes are formed
  // ahead of the late path select.
  logic [COUNT_W+1:0] closing_status_held;
  logic [COUNT_W+1:0] closing_status_lowered;
  logic [COUNT_W-1:0] closing_class_held;
  logic [COUNT_W-1:0] closing_class_lowered;

  assign closing_status_held    = lowered_status(closing_row, '0, sibling_clear);
  assign closing_status_lowered = lowered_status(closing_row, update_decrement, sibling_clear);
  assign closing_class_held     = closing_status_held[COUNT_W-1:0];
  assign closing_class_lowered  = closing_status_lowered[COUNT_W-1:0];

  assign closing_class = path_closing ? closing_class_lowered : closing_class_held;

  // The settled closing row takes the write port in a cycle without a row
  // update, so its flops need no bypass. Acknowledgement updates never wait
  // for it. Only the link-reset sweep, which updates a row in every cycle,
  // leaves out a cycle for it.
  assign release_row = closing_settled && !path_row && !path_closing && !sibling_clear;

  weft_clock_gate u_closing_gate (
    .clk       (clk),
    .enable    (advance || inc_closing || path_closing || sibling_clear),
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
  row_t                read_data;
  row_t                row_next;
  logic                row_underflow;
  logic                row_hit;
  logic                write_enable;
  logic [EPOCH_W-1:0]  write_epoch;
  row_t                write_data;
  logic                row_clock;
  logic                written_clock;
  logic [COUNT_W-1:0]  row_class_next;

  logic                row_valid_after;
  logic [EPOCH_W-1:0]  row_epoch_after;

  // Bypass hits are registered with the update, against the row register
  // and the written copy as they stand after this edge. Each source is
  // compared ahead of the selection.
  assign row_valid_after     = path_row ? !(advance && (update_epoch == current_epoch))
                                        : row_valid && !(advance && (row_epoch == current_epoch));
  assign row_epoch_after     = path_row ? update_epoch : row_epoch;

  logic [SOURCES-1:0] source_row;
  logic [SOURCES-1:0] source_written;
  logic               conc_row_hit;
  logic               conc_written_hit;

  // The written copy is compared with each possible write epoch, and the
  // late write decision only picks the result.
  logic [SOURCES-1:0] source_closing_row;
  logic [SOURCES-1:0] source_row_register;

  always_comb begin
    for (int x = 0; x < SOURCES; x++) begin
      source_row[x]          = source_epoch[x] == row_epoch_after;
      source_closing_row[x]  = source_epoch[x] == closing_epoch;
      source_row_register[x] = source_epoch[x] == row_epoch;
      source_written[x]      = release_row ? source_closing_row[x] : source_row_register[x];
    end
  end

  assign conc_row_hit     = row_valid_after
                         && (sweep_go ? (sweep_epoch == row_epoch_after) : ((taken & source_row) != '0));
  assign conc_written_hit = write_enable
                         && (sweep_go ? (sweep_epoch == write_epoch) : ((taken & source_written) != '0));

  // The 64-bit bypass select is split between two copies of each hit. The
  // second copy is kept inverted and without reset, so that synthesis does
  // not merge it with the first.
  logic row_miss;
  logic written_hit;
  logic written_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_hit     <= 1'b0;
      written_hit <= 1'b0;
    end else begin
      row_hit     <= conc_row_hit;
      written_hit <= conc_written_hit;
    end
  end

  always_ff @(posedge clk) begin
    row_miss     <= !conc_row_hit;
    written_miss <= !conc_written_hit;
  end

  // Lowered counter, clamped at zero
  always_comb begin
    for (int d = 0; d < SEGMENTS; d++) begin
      counter_t                         base;
      logic [DECREMENT_W:0]             low;
      logic [COUNTER_W-DECREMENT_W-1:0] high;
      if (d < SEGMENTS / 2) begin
        base = row_hit ? row_data[d] : (written_hit ? written_data[d] : read_data[d]);
      end else begin
        base = !row_miss ? row_data[d] : (!written_miss ? written_data[d] : read_data[d]);
      end
      low  = {1'b0, base[DECREMENT_W-1:0]} - {1'b0, update_decrement[d]};
      high = base[COUNTER_W-1:DECREMENT_W];
      if (!low[DECREMENT_W]) begin
        row_next[d] = {high, low[DECREMENT_W-1:0]};
      end else if (high == '0) begin
        row_next[d] = '0;
      end else begin
        row_next[d] = {high - 1'b1, low[DECREMENT_W-1:0]};
      end
    end
    if (update_clear) begin
      row_next[SEGMENT] = '0;
    end
  end

  // Exact class and underflow of the lowered row are formed for
  // each source ahead of the bypass select, so the macro data meets only a
  // few gates on its way to the count array.
  logic [COUNT_W+1:0] row_status_next;

  assign row_status_next = row_hit     ? lowered_status(row_data, update_decrement, update_clear)
                         : written_hit ? lowered_status(written_data, update_decrement, update_clear)
                         :               lowered_status(read_data, update_decrement, update_clear);

  assign row_underflow  = row_status_next[COUNT_W+1];
  assign row_class_next = row_status_next[COUNT_W-1:0];

  // The zero test of the macro data is a tree of its own and meets the
  // register sources in the last gate
  logic row_zero_held;
  logic row_zero_read;

  assign row_zero_held = row_hit ? lowered_zero(row_data, update_decrement, update_clear)
                                 : lowered_zero(written_data, update_decrement, update_clear);
  assign row_zero_read = lowered_zero(read_data, update_decrement, update_clear);
  assign row_zero_next = (row_hit || written_hit) ? row_zero_held : row_zero_read;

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
    end else begin
      row_valid <= row_valid_after;
    end
  end

  weft_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (write_enable),
    .test_mode (test_mode),
    .gclk      (written_clock)
  );

  always_ff @(posedge written_clock) begin
    written_data <= write_data;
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

  // Underflow report
  // The sources are registered apart and joined a cycle later, because the
  // slot and port terms end deep in the flag look-ups. The count only
  // reaches ERRORS one cycle later.
  logic [4:0] underflow_terms;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_terms <= '0;
      err_underflow   <= 1'b0;
    end else begin
      underflow_terms <= {path_row && !update_clear && row_underflow,
                          open_underflow != '0,
                          closing_underflow != '0,
                          port_underflow != '0,
                          slot_underflow};
      err_underflow   <= underflow_terms != '0;
    end
  end

  // ==========================================================================
  // Outstanding counts and zero flags
  // ==========================================================================
  logic               load_valid;
  logic [COUNT_W-1:0] load_class;
  logic               load_under;
  logic [COUNT_W-1:0] lowered_total;

  // The row register and the settled closing row give exact counts. A zero
  // total of the row register clears the count in the cycle of the row read,
  // through a single late bit. Other loads are registered first, which keeps
  // the macro read off the wide fan-out. A registered class can miss
  // acknowledgements that arrived after its row was read and then
  // overstates, which never sets a flag early, and the later update of those
  // acknowledgements loads it again. A load for an epoch that opens
  // meanwhile is dropped.
  assign load_valid = (load_row || (closing_settled && !advance))
                   && !(advance && (load_epoch == current_epoch));
  assign load_epoch = load_row ? update_epoch : closing_epoch;
  assign load_class = load_row ? row_class_next : closing_class;
  assign load_under = load_row ? (row_underflow && !update_clear)
                               : (path_closing && closing_status_lowered[COUNT_W+1]);

  // A row total still holds every acknowledgement that waits in a queue or
  // sits in a port register or slot, and those that lowered the count on
  // arrival are taken off it again. Otherwise a load would put them back
  // into an exact count, which then waits for their row updates. They are
  // counted beside the row read, from flops, and the difference is taken
  // between the held registers.
  tally_t [REMOTE_DEPTH-1:0] message_lowered;
  tally_t                    stored_lowered;
  tally_t                    arrivals_lowered;

  always_comb begin
    for (int i = 0; i < REMOTE_DEPTH; i++) begin
      message_lowered[i] = tally_four(remote_lowered[i]);
    end
  end

  // Stored entries
  assign stored_lowered = tally_sum(tally_sum(tally_sum(port_lowered[0], port_lowered[1]),
                                              tally_sum(port_lowered[2], port_lowered[3])),
                                    tally_sum(tally_sum(message_lowered[0], message_lowered[1]),
                                              tally_sum(message_lowered[2], message_lowered[3])));

  // Arrivals, which end in the flag lookups, join at the last merge
  assign arrivals_lowered = tally_sum(tally_four(port_lowering), tally_four(remote_lowered[REMOTE_DEPTH]));
  assign lowered_total    = tally_count(tally_sum(stored_lowered, arrivals_lowered));

  // --------------------------------------------------------------------------
  // Arrival decode
  // --------------------------------------------------------------------------

  // Every arriving acknowledgement lowers its epoch's count in its own cycle,
  // straight from the ack registers and apart from the row-update service.
  // Arrivals that share an epoch are found by the registered pairwise
  // matches, and each carries their number, so an epoch takes it from any
  // one of them.
  logic [ARRIVALS-1:0]                            arrive_valid;
  logic [ARRIVALS-1:0][EPOCHS/8-1:0]              arrival_group;
  logic [ARRIVALS-1:0][7:0]                       arrival_index;
  logic [EPOCHS/8-1:0][COUNT_W-1:0][ARRIVALS-1:0] group_size;
  logic [7:0][ARRIVALS-1:0]                       index_arrive;

  always_comb begin
    for (int p = 0; p < SEGMENTS; p++) begin
      arrive_valid[p] = port_arrive[p];
      arrival_group[p] = ack_group[p];
      arrival_index[p] = ~count_index_n[p];
    end
    for (int k = 0; k < MESSAGE_SLOTS; k++) begin
      arrive_valid[SEGMENTS+k] = slot_counted[k];
      arrival_group[SEGMENTS+k] = copy_group[k];
      arrival_index[SEGMENTS+k] = copy_index[k];
    end
  end

  for (genvar i = 0; i < ARRIVALS; i++) begin : arrival
    logic [ARRIVALS-1:0]    same;
    logic [DECREMENT_W-1:0] others;

    // Ports and slots are counted apart, four at a time
    assign same   = arrive_valid & arrive_match[i];
    assign others = count_four(same[SEGMENTS-1:0]) + count_four(same[ARRIVALS-1:SEGMENTS]);
    assign arrive_size[i] = (others >= DECREMENT_W'(MANY - 1'b1)) ? MANY : COUNT_W'(others + 1'b1);

    for (genvar h = 0; h < EPOCHS / 8; h++) begin : high
      logic group_hit;
      assign group_hit = arrive_valid[i] && arrival_group[i][h];
      for (genvar b = 0; b < COUNT_W; b++) begin : size_bit
        assign group_size[h][b][i] = group_hit && arrive_size[i][b];
      end
    end

    for (genvar l = 0; l < 8; l++) begin : low
      assign index_arrive[l][i] = arrival_index[i][l];
    end
  end

  logic [EPOCHS/8-1:0] load_high;
  logic [7:0]          load_low;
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
    held_low <= load_low;
  end

  // Held load
  // Each quarter of the count array takes its own copy of the held load,
  // written only by loads of its own epochs, so the subtract of the lowered
  // total drives 32 counts. A copy is read only after a load of its quarter.
  localparam int QUARTERS = 4;

  logic [QUARTERS-1:0][COUNT_W-1:0] held_class;
  logic [QUARTERS-1:0][COUNT_W-1:0] held_lowered;
  logic [QUARTERS-1:0]              held_under;
  logic [QUARTERS-1:0][COUNT_W-1:0] held_count;

  for (genvar q = 0; q < QUARTERS; q++) begin : held_quarter
    localparam int GROUPS = EPOCHS / 8 / QUARTERS;

    always_ff @(posedge clk) begin
      if (load_high[q*GROUPS +: GROUPS] != '0) begin
        held_class[q]   <= load_class;
        held_lowered[q] <= lowered_total;
        held_under[q]   <= load_under;
      end
    end

    assign held_count[q] = (held_class[q] == MANY)            ? MANY
                         : (held_lowered[q] >= held_class[q]) ? '0
                         :                                      held_class[q] - held_lowered[q];
  end

  // The port and slot paths take their own inverted copy of the held load,
  // so the count array's wide fan-out stays off the queue store and the
  // port hold
  always_ff @(posedge clk) begin
    arrive_class_n   <= ~load_class;
    arrive_lowered_n <= ~lowered_total;
    arrive_under_n   <= ~load_under;
  end

  logic [COUNT_W-1:0] arrive_class;
  logic [COUNT_W-1:0] arrive_lowered;

  assign arrive_class      = ~arrive_class_n;
  assign arrive_lowered    = ~arrive_lowered_n;
  assign arrive_held_many  = arrive_class == MANY;
  assign arrive_held_under = !arrive_under_n;
  assign arrive_held_count = (arrive_class == MANY)           ? MANY
                           : (arrive_lowered >= arrive_class) ? '0
                           :                                    arrive_class - arrive_lowered;

  for (genvar h = 0; h < EPOCHS / 8; h++) begin : group_decode
    assign load_high[h]   = load_valid && (load_epoch[EPOCH_W-1:3] == (EPOCH_W-3)'(h));
    assign direct_high[h] = load_row && row_zero_next && (update_epoch[EPOCH_W-1:3] == (EPOCH_W-3)'(h));
    assign open_high[h]   = advance && (current_epoch[EPOCH_W-1:3] == (EPOCH_W-3)'(h));
  end

  for (genvar l = 0; l < 8; l++) begin : index_decode
    assign load_low[l]   = load_epoch[2:0] == 3'(l);
    assign direct_low[l] = update_epoch[2:0] == 3'(l);
    assign open_low[l]   = current_epoch[2:0] == 3'(l);
  end

  // --------------------------------------------------------------------------
  // Count array
  // --------------------------------------------------------------------------

  // A zero count is final until the epoch opens again, so the zero flag is
  // the decoded count and loads never touch it.
  for (genvar e = 0; e < EPOCHS; e++) begin : epoch_state
    localparam int QUARTER = e / (EPOCHS / QUARTERS);

    logic               opening;
    logic               direct_hit;
    logic               load_hit;
    logic [COUNT_W-1:0] hits;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] base;
    logic [COUNT_W-1:0] count_next;

    assign opening    = open_high[e/8] && open_low[e%8];
    assign direct_hit = direct_high[e/8] && direct_low[e%8];
    assign load_hit   = held_high[e/8] && held_low[e%8];

    for (genvar b = 0; b < COUNT_W; b++) begin : hit_bit
      assign hits[b] = (group_size[e/8][b] & index_arrive[e%8]) != '0;
    end

    // A load can miss arrivals after its row read, so it only lowers the
    // count. After an underflow it also raises it, because the acknowledgement
    // without a count lowered the count but clamped at its own counter.
    assign base = (load_hit && (held_under[QUARTER] || held_count[QUARTER] < count)) ? held_count[QUARTER] : count;

    always_comb begin
      if (count == '0 || direct_hit) begin
        count_next = '0;
      end else if (base == MANY) begin
        count_next = MANY;
      end else if (hits >= base) begin
        count_next = '0;
      end else begin
        count_next = base - hits;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || opening) begin
        count <= MANY;
      end else begin
        count <= count_next;
      end
    end

    assign zero_flags[e] = count == '0;
    assign many_flags[e] = count == MANY;

    for (genvar b = 0; b < COUNT_W; b++) begin : count_bit
      assign count_bits[b][e] = count[b];
    end
  end

  // ==========================================================================
  // Link-reset sweep
  // ==========================================================================

  // When the quiet state ends every closed row in the macro loses its
  // sibling counter. The sweep walks down from the newest such row and stops
  // at oldest-open, because older rows have retired and may be reused.
  // Each swept row goes through the row register, and its load brings the
  // outstanding count down to the cleared total.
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
    end else if (sibling_clear) begin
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
