// ============================================================================
// d2d_port.sv : die-to-die acknowledgement message port
// ============================================================================

module d2d_port
  import weft_pkg::*;
#(
  parameter int DEPTH = 16
) (
  // Core side
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic [SEGMENTS-1:0]              return_valid,
  input  logic [SEGMENTS-1:0][TAG_W-1:0]   return_ftag,
  output logic                             tx_hold,
  output logic                             remote_valid,
  output logic [MESSAGE_SLOTS-1:0]         remote_slot_valid,
  output logic [MESSAGE_SLOTS-1:0][TAG_W-1:0] remote_slot_tag,
  input  logic                             remote_hold,
  input  logic                             generation,
  output logic                             link_reset,
  output logic                             link_quiet,
  output logic                             quiet_end,
  output logic [MESSAGE_SLOTS-1:0]         err_stale_ack,
  input  logic [SEGMENTS-1:0]              sibling_tagged,
  input  logic [SEGMENTS-1:0]              sibling_sent,
  input  logic [SEGMENTS-1:0]              foreign_tagged,
  input  logic                             foreign_waiting,

  // Die-to-die side
  input  logic                             clk_d2d,
  input  logic                             rst_d2d_n,
  output logic                             d2d_tx_valid,
  input  logic                             d2d_tx_ready,
  output logic [MESSAGE_W-1:0]             d2d_tx_data,
  input  logic                             d2d_rx_valid,
  output logic                             d2d_rx_ready,
  input  logic [MESSAGE_W-1:0]             d2d_rx_data
);

  // Bits [61:52] of a message are always zero, so the FIFOs drop them
  localparam int ENTRY_W = MESSAGE_W - 10;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int SLOTS_W = MESSAGE_SLOTS * TAG_W;

  // Entries the core side can still receive once tx_hold is raised: the
  // message register, the ingress ack register and the segment port.
  localparam int TX_RESERVE = 4;

  // Entries in flight at the die-to-die input once rx_ready is lowered
  localparam int RX_RESERVE = 3;

  // Writes to the sibling that can be inside the block: four posted entries
  // at each switch input and the die-link egress port and skid registers.
  localparam int INSIDE_W  = 5;
  localparam int FOREIGN_W = 16;

  // Sequence value of link-reset messages, in bits [7:0] of slot 0
  localparam int SEQUENCE_W = 8;

  function automatic logic [2:0] count_ones(input logic [SEGMENTS-1:0] bits);
    count_ones = (3'(bits[0]) + 3'(bits[1])) + (3'(bits[2]) + 3'(bits[3]));
  endfunction

  logic [DEPTH-1:0][ENTRY_W-1:0] tx_storage;
  logic [DEPTH-1:0][ENTRY_W-1:0] rx_storage;
  logic [INDEX_W:0]              tx_write_gray;
  logic [INDEX_W:0]              tx_read_gray;
  logic [INDEX_W:0]              rx_write_gray;
  logic [INDEX_W:0]              rx_read_gray;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Link reset, core view
  // --------------------------------------------------------------------------
  logic d2d_alive;
  logic link_up;
  logic link_up_last;
  logic core_fresh;
  logic own_up;
  logic own_reset_due;
  logic announce;
  logic announce_pending;
  logic announce_reply;
  logic done_push;
  logic done_owed;
  logic announce_ready;
  logic done_ready;
  logic control_due;
  logic link_event;
  logic link_event_now;
  logic reset_popped;
  logic start_popped;
  logic done_popped;
  logic [SEQUENCE_W-1:0] link_sequence;
  logic [SEQUENCE_W-1:0] link_sequence_next;
  logic [SEQUENCE_W-1:0] done_echo;

  weft_sync u_d2d_alive (
    .clk      (clk),
    .data_in  (rst_d2d_n),
    .data_out (d2d_alive)
  );

  assign link_up = rst_n && d2d_alive;

  // A link that comes up after a reset of the core itself needs no flip,
  // because the core reset already cleared every count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_last <= 1'b0;
      core_fresh   <= 1'b1;
    end else begin
      link_up_last <= link_up;
      if (link_up) begin
        core_fresh <= 1'b0;
      end
    end
  end

  assign own_up        = link_up && !link_up_last;
  assign own_reset_due = own_up || (announce_pending && !announce_reply);

  // --------------------------------------------------------------------------
  // Acknowledgement packing
  // --------------------------------------------------------------------------
  logic                 message_valid;
  logic [SEGMENTS-1:0]  message_mask;
  logic [SLOTS_W-1:0]   message_slots;
  logic                 tx_push;
  logic [ENTRY_W-1:0]   tx_entry;
  logic [INDEX_W:0]     tx_free;

  // Foreign tags are dropped until the link-reset message of an own reset
  // has been queued, because the sibling clears their counts when its quiet
  // state ends.
  always_ff @(posedge clk) begin
    if (!link_up || own_reset_due) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= |return_valid;
    end
  end

  always_ff @(posedge clk) begin
    message_mask  <= return_valid;
    message_slots <= return_ftag;
  end

  assign tx_push  = link_up && (announce || done_push || message_valid);
  assign tx_entry = announce  ? {MESSAGE_LINK_RESET, 3'b000, announce_reply,
                                 {(SLOTS_W-SEQUENCE_W){1'b0}}, link_sequence_next}
                  : done_push ? {MESSAGE_LINK_DONE, 4'b0000,
                                 {(SLOTS_W-SEQUENCE_W){1'b0}}, done_echo}
                  :             {MESSAGE_ACKS, message_mask, message_slots};

  // The acknowledgement ports are also held while a handshake message is
  // ready, so that the message register empties and the message goes out.
  always_ff @(posedge clk) begin
    if (!link_up) begin
      tx_hold <= 1'b0;
    end else begin
      tx_hold <= (tx_free <= (INDEX_W+1)'(TX_RESERVE)) || control_due;
    end
  end

  async_fifo_write #(
    .WIDTH (ENTRY_W),
    .DEPTH (DEPTH)
  ) u_tx_write (
    .clk        (clk),
    .rst_n      (link_up),
    .test_mode  (test_mode),
    .push       (tx_push),
    .push_data  (tx_entry),
    .free       (tx_free),
    .storage    (tx_storage),
    .write_gray (tx_write_gray),
    .read_gray  (tx_read_gray)
  );

  // --------------------------------------------------------------------------
  // Received messages
  // --------------------------------------------------------------------------
  logic                 rx_not_empty;
  logic                 rx_pop;
  logic [ENTRY_W-1:0]   rx_entry;
  logic [1:0]           rx_kind;
  logic [SEGMENTS-1:0]  rx_mask;
  logic [MESSAGE_SLOTS-1:0] slot_current;
  logic [MESSAGE_SLOTS-1:0] slot_counted;
  logic [MESSAGE_SLOTS-1:0] slot_stale;

  assign rx_pop  = rx_not_empty && !remote_hold;
  assign rx_kind = rx_entry[ENTRY_W-1 -: 2];
  assign rx_mask = rx_entry[SLOTS_W +: MESSAGE_SLOTS];

  async_fifo_read #(
    .WIDTH (ENTRY_W),
    .DEPTH (DEPTH)
  ) u_rx_read (
    .clk        (clk),
    .rst_n      (link_up),
    .pop        (rx_pop),
    .not_empty  (rx_not_empty),
    .pop_data   (rx_entry),
    .storage    (rx_storage),
    .write_gray (rx_write_gray),
    .read_gray  (rx_read_gray)
  );

  // Generation check
  logic generation_next;

  // A message popped in the cycle after a link reset is compared with the
  // generation after the flip, which epoch_ctrl makes only at the end of
  // that cycle.
  assign generation_next = generation ^ link_reset;

  always_comb begin
    for (int k = 0; k < MESSAGE_SLOTS; k++) begin
      slot_current[k] = rx_entry[TAG_W*k] == generation_next;
    end
  end

  // Every acknowledgement received while the link is quiet is discarded
  assign slot_counted = link_quiet ? '0 : slot_current;
  assign slot_stale   = rx_mask & ~slot_counted;

  always_ff @(posedge clk) begin
    if (!link_up) begin
      remote_valid      <= 1'b0;
      remote_slot_valid <= '0;
      err_stale_ack     <= '0;
    end else begin
      remote_valid      <= rx_pop && (rx_kind == MESSAGE_ACKS) && |(rx_mask & slot_counted);
      remote_slot_valid <= rx_pop && (rx_kind == MESSAGE_ACKS) ? rx_mask & slot_counted : '0;
      err_stale_ack     <= rx_pop && (rx_kind == MESSAGE_ACKS) ? slot_stale : '0;
    end
  end

  always_ff @(posedge clk) begin
    remote_slot_tag <= rx_entry[SLOTS_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Link-reset handshake
  // --------------------------------------------------------------------------
  logic [INSIDE_W-1:0]  sibling_inside;
  logic [SEGMENTS-1:0]  sibling_tagged_seen;
  logic [SEGMENTS-1:0]  sibling_sent_seen;
  logic [FOREIGN_W-1:0] foreign_open;
  logic [FOREIGN_W+1:0] foreign_next;
  logic                 done_matches;

  assign reset_popped   = link_up && rx_pop && (rx_kind == MESSAGE_LINK_RESET);
  assign start_popped   = reset_popped && !rx_mask[0];
  assign done_popped    = link_up && rx_pop && (rx_kind == MESSAGE_LINK_DONE);
  assign done_matches   = rx_entry[SEQUENCE_W-1:0] == link_sequence;
  assign link_event_now = (own_up && !core_fresh) || start_popped;

  // The flip comes one cycle after the ports close, so a header accepted
  // in that cycle is tagged with the old generation and drained with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_event <= 1'b0;
      link_reset <= 1'b0;
    end else begin
      link_event <= link_event_now;
      link_reset <= link_event;
    end
  end

  // A reply or done owed when the link drops answers a message that the
  // link-reset message sent at link-up supersedes, so both are forgotten.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_quiet       <= 1'b1;
      quiet_end        <= 1'b0;
      announce_pending <= 1'b1;
      announce_reply   <= 1'b0;
      done_owed        <= 1'b0;
    end else if (!link_up) begin
      quiet_end        <= 1'b0;
      announce_pending <= core_fresh;
      announce_reply   <= 1'b0;
      done_owed        <= 1'b0;
    end else begin
      quiet_end <= link_quiet && !link_event_now && done_popped && done_matches && !announce_pending;

      if (link_event_now) begin
        link_quiet <= 1'b1;
      end else if (done_popped && done_matches && !announce_pending) begin
        link_quiet <= 1'b0;
      end

      // A link-reset message taken in the cycle that queues this die's own
      // message or reply is answered by it. The link has been quiet since
      // the link reset that the queued message answers, so both must
      // follow the same writes.
      if (own_up && !core_fresh) begin
        announce_pending <= 1'b1;
        announce_reply   <= 1'b0;
      end else if (start_popped) begin
        announce_pending <= !announce;
        announce_reply   <= !announce_pending || announce_reply;
      end else if (announce) begin
        announce_pending <= 1'b0;
      end

      if (reset_popped) begin
        done_owed <= 1'b1;
      end else if (done_push) begin
        done_owed <= 1'b0;
      end
    end
  end

  // The link-reset message waits until every write to the sibling tagged
  // before the flip has left the die-link egress. The done also waits while
  // a write from the sibling is presented at the die-link port, because one
  // that arrived ahead of the sibling's message may not be taken yet, and
  // while a link-reset message or reply is pending, which must go first.
  assign announce_ready = announce_pending && !link_event && !link_reset
                       && (sibling_inside == '0) && (sibling_tagged_seen == '0);
  assign done_ready     = done_owed && !announce_pending && (foreign_open == '0) && !foreign_waiting;
  assign control_due    = link_up && (announce_ready || done_ready) && (tx_free > (INDEX_W+1)'(TX_RESERVE));
  assign announce       = control_due && announce_ready && !message_valid;
  assign done_push      = control_due && done_ready && !announce_ready && !message_valid;

  // The sequence register has no reset, because a value that a reset brings
  // back can match a done that the sibling still owes. Any power-up value
  // will do.
  always_ff @(posedge clk) begin
    if (announce) begin
      link_sequence <= link_sequence_next;
    end
  end

  assign link_sequence_next = link_sequence + SEQUENCE_W'(1);

  always_ff @(posedge clk) begin
    if (reset_popped) begin
      done_echo <= rx_entry[SEQUENCE_W-1:0];
    end
  end

  // Writes to the sibling inside the block, and writes from it whose
  // foreign tag has not yet reached the message register. Writes leaving
  // an egress are counted a cycle late, because their ready
  // inputs cross the die in the same cycle; the handshake messages then
  // wait one cycle longer. Writes tagged at the ingresses are counted a
  // cycle late too, since the ingresses lie across the die, and the
  // link-reset message also waits for the registered tags, so it never
  // passes a write that is not counted yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sibling_inside      <= '0;
      sibling_tagged_seen <= '0;
      sibling_sent_seen   <= '0;
      foreign_open        <= '0;
    end else begin
      sibling_tagged_seen <= sibling_tagged;
      sibling_sent_seen   <= sibling_sent;
      sibling_inside      <= sibling_inside + INSIDE_W'(count_ones(sibling_tagged_seen))
                           - INSIDE_W'(count_ones(sibling_sent_seen));
      foreign_open        <= foreign_next[FOREIGN_W+1] ? '0 : foreign_next[FOREIGN_W-1:0];
    end
  end

  assign foreign_next = {2'b00, foreign_open} + (FOREIGN_W+2)'(count_ones(foreign_tagged))
                      - (FOREIGN_W+2)'(count_ones(return_valid));

  // ==========================================================================
  // Die-to-die side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Link reset, die-to-die view
  // --------------------------------------------------------------------------
  logic core_alive;
  logic d2d_up;

  weft_sync u_core_alive (
    .clk      (clk_d2d),
    .data_in  (rst_n),
    .data_out (core_alive)
  );

  assign d2d_up = rst_d2d_n && core_alive;

  // --------------------------------------------------------------------------
  // Transmit port
  // --------------------------------------------------------------------------
  logic               tx_not_empty;
  logic               tx_pop;
  logic [ENTRY_W-1:0] tx_head;

  assign tx_pop = tx_not_empty && (!d2d_tx_valid || d2d_tx_ready);

  async_fifo_read #(
    .WIDTH (ENTRY_W),
    .DEPTH (DEPTH)
  ) u_tx_read (
    .clk        (clk_d2d),
    .rst_n      (d2d_up),
    .pop        (tx_pop),
    .not_empty  (tx_not_empty),
    .pop_data   (tx_head),
    .storage    (tx_storage),
    .write_gray (tx_write_gray),
    .read_gray  (tx_read_gray)
  );

  always_ff @(posedge clk_d2d) begin
    if (!d2d_up) begin
      d2d_tx_valid <= 1'b0;
    end else if (!d2d_tx_valid || d2d_tx_ready) begin
      d2d_tx_valid <= tx_not_empty;
    end
  end

  always_ff @(posedge clk_d2d) begin
    if (tx_pop) begin
      d2d_tx_data <= {tx_head[ENTRY_W-1 -: 2], 10'b0, tx_head[ENTRY_W-3:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Receive port
  // --------------------------------------------------------------------------
  logic               rx_port_valid;
  logic [ENTRY_W-1:0] rx_port_entry;
  logic [INDEX_W:0]   rx_free;

  // Pacing of the receive port
  //
  // Each tracker lowers one row a cycle, so a message costs as many clk_core
  // cycles as it has epochs of its busiest segment. The cost is counted in
  // ninths of a clk_core cycle, and each clk_d2d cycle pays off eight. A
  // message is taken only while at most one clk_core cycle is owed at the
  // edge that takes it, after that edge's payment.
  localparam int DEBT_W       = 7;
  localparam int CORE_SHARE   = 9;
  localparam int D2D_SHARE    = 8;
  localparam int DEBT_LIMIT   = CORE_SHARE + D2D_SHARE;

  logic [MESSAGE_SLOTS-1:0] rx_first;
  logic [2:0]               rx_cost;
  logic [DEBT_W-1:0]        rx_debt;
  logic [DEBT_W:0]          rx_debt_sum;
  logic [DEBT_W-1:0]        rx_debt_next;
  logic                     rx_fits_empty;
  logic                     rx_fits_single;
  logic                     rx_taking;
  logic [MESSAGE_SLOTS-1:0] rx_taking_mask;
  logic                     rx_taking_empty;
  logic                     rx_taking_several;
  logic                     rx_ready_next;

  always_comb begin
    logic [MESSAGE_SLOTS-1:0]              mask;
    logic [MESSAGE_SLOTS-1:0][SEGMENT_W-1:0] source;
    logic [MESSAGE_SLOTS-1:0][EPOCH_W-1:0]   epoch;
    logic [2:0]                            per_source;
    mask = (rx_port_entry[ENTRY_W-1 -: 2] == MESSAGE_ACKS) ? rx_port_entry[SLOTS_W +: MESSAGE_SLOTS] : '0;
    for (int k = 0; k < MESSAGE_SLOTS; k++) begin
      source[k]   = rx_port_entry[TAG_W*k + TAG_SOURCE_LSB +: SEGMENT_W];
      epoch[k]    = rx_port_entry[TAG_W*k + TAG_EPOCH_LSB +: EPOCH_W];
      rx_first[k] = mask[k];
      for (int j = 0; j < k; j++) begin
        if (mask[j] && source[j] == source[k] && epoch[j] == epoch[k]) rx_first[k] = 1'b0;
      end
    end
    rx_cost = '0;
    for (int t = 0; t < SEGMENTS; t++) begin
      per_source = '0;
      for (int k = 0; k < MESSAGE_SLOTS; k++) begin
        per_source = per_source + 3'(rx_first[k] && source[k] == SEGMENT_W'(t));
      end
      if (per_source > rx_cost) rx_cost = per_source;
    end
  end

  assign rx_debt_sum  = {1'b0, rx_debt} + (rx_port_valid ? (DEBT_W+1)'(CORE_SHARE) * rx_cost : '0);
  assign rx_debt_next = (rx_debt_sum > (DEBT_W+1)'(D2D_SHARE)) ? DEBT_W'(rx_debt_sum - (DEBT_W+1)'(D2D_SHARE)) : '0;

  // Debt left for a message taken at the next edge
  assign rx_fits_empty  = rx_debt_next <= DEBT_W'(DEBT_LIMIT);
  assign rx_fits_single = rx_debt_next <= DEBT_W'(DEBT_LIMIT - CORE_SHARE);

  // A message taken at this edge is not in its port register yet. One with a
  // single tag costs exactly one cycle, and one with more lowers the ready
  // for a cycle, until its port register gives its cost. The pins reach the
  // ready register through these few gates only.
  assign rx_taking        = d2d_rx_valid && d2d_rx_ready;
  assign rx_taking_mask   = (d2d_rx_data[MESSAGE_W-1 -: 2] == MESSAGE_ACKS) ? d2d_rx_data[SLOTS_W +: MESSAGE_SLOTS] : '0;
  assign rx_taking_empty  = !rx_taking || (rx_taking_mask == '0);
  assign rx_ready_next    = rx_taking_empty ? rx_fits_empty : !rx_taking_several && rx_fits_single;

  always_comb begin
    rx_taking_several = 1'b0;
    for (int k = 0; k < MESSAGE_SLOTS; k++) begin
      for (int j = 0; j < k; j++) begin
        rx_taking_several = rx_taking_several || (rx_taking_mask[j] && rx_taking_mask[k]);
      end
    end
  end

  always_ff @(posedge clk_d2d) begin
    if (!d2d_up) begin
      rx_port_valid <= 1'b0;
      d2d_rx_ready  <= 1'b0;
      rx_debt       <= '0;
    end else begin
      rx_port_valid <= rx_taking;
      rx_debt       <= rx_debt_next;
      d2d_rx_ready  <= rx_free >= (INDEX_W+1)'(RX_RESERVE) && rx_ready_next;
    end
  end

  // Bits [61:52] are zero by format and are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MESSAGE_W-1:0] rx_port_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rx_port_data = d2d_rx_data;

  always_ff @(posedge clk_d2d) begin
    rx_port_entry <= {rx_port_data[MESSAGE_W-1 -: 2], rx_port_data[ENTRY_W-3:0]};
  end

  async_fifo_write #(
    .WIDTH (ENTRY_W),
    .DEPTH (DEPTH)
  ) u_rx_write (
    .clk        (clk_d2d),
    .rst_n      (d2d_up),
    .test_mode  (test_mode),
    .push       (rx_port_valid),
    .push_data  (rx_port_entry),
    .free       (rx_free),
    .storage    (rx_storage),
    .write_gray (rx_write_gray),
    .read_gray  (rx_read_gray)
  );

endmodule
