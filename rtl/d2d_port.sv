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
  input  logic [SEGMENTS-1:0]              ack_valid,
  input  logic [SEGMENTS-1:0]              ack_ftag_valid,
  input  logic [SEGMENTS-1:0][TAG_W-1:0]   ack_ftag,
  output logic                             tx_hold,
  output logic                             remote_valid,
  output logic [MESSAGE_SLOTS-1:0]         remote_slot_valid,
  output logic [MESSAGE_SLOTS-1:0][TAG_W-1:0] remote_slot_tag,
  input  logic                             remote_hold,
  input  logic                             generation,
  output logic                             link_reset,
  output logic [MESSAGE_SLOTS-1:0]         err_stale_ack,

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
  logic announce;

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

  // --------------------------------------------------------------------------
  // Acknowledgement packing
  // --------------------------------------------------------------------------
  logic                 message_valid;
  logic [SEGMENTS-1:0]  message_mask;
  logic [SLOTS_W-1:0]   message_slots;
  logic                 tx_push;
  logic [ENTRY_W-1:0]   tx_entry;
  logic [INDEX_W:0]     tx_free;

  always_ff @(posedge clk) begin
    if (!link_up) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= |(ack_valid & ack_ftag_valid);
    end
  end

  always_ff @(posedge clk) begin
    message_mask  <= ack_valid & ack_ftag_valid;
    message_slots <= ack_ftag;
  end

  // The link-reset message goes first. Acknowledgements that meet it are
  // dropped, because the sibling clears their counts when it handles it.
  assign announce = !link_up_last;

  assign tx_push  = link_up && (announce || message_valid);
  assign tx_entry = announce ? {MESSAGE_LINK_RESET, 4'b0000, {SLOTS_W{1'b0}}}
                             : {MESSAGE_ACKS, message_mask, message_slots};

  always_ff @(posedge clk) begin
    if (!link_up) begin
      tx_hold <= 1'b0;
    end else begin
      tx_hold <= tx_free <= (INDEX_W+1)'(TX_RESERVE);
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

  assign slot_stale = rx_mask & ~slot_current;

  always_ff @(posedge clk) begin
    if (!link_up) begin
      remote_valid      <= 1'b0;
      remote_slot_valid <= '0;
      err_stale_ack     <= '0;
    end else begin
      remote_valid      <= rx_pop && (rx_kind == MESSAGE_ACKS) && |(rx_mask & slot_current);
      remote_slot_valid <= rx_pop && (rx_kind == MESSAGE_ACKS) ? rx_mask & slot_current : '0;
      err_stale_ack     <= rx_pop && (rx_kind == MESSAGE_ACKS) ? slot_stale : '0;
    end
  end

  always_ff @(posedge clk) begin
    remote_slot_tag <= rx_entry[SLOTS_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reset <= 1'b0;
    end else begin
      link_reset <= (link_up && !link_up_last && !core_fresh)
                 || (link_up && rx_pop && (rx_kind == MESSAGE_LINK_RESET));
    end
  end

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

  always_ff @(posedge clk_d2d) begin
    if (!d2d_up) begin
      rx_port_valid <= 1'b0;
      d2d_rx_ready  <= 1'b0;
    end else begin
      rx_port_valid <= d2d_rx_valid && d2d_rx_ready;
      d2d_rx_ready  <= rx_free >= (INDEX_W+1)'(RX_RESERVE);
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
