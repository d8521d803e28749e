// ============================================================================
// ingress.sv : segment input ports, route decode and epoch tagging
// ============================================================================

module ingress
  import weft_pkg::*;
#(
  parameter int SEGMENT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         hold_headers,
  input  logic         hold_own_writes,
  output logic         foreign_presented,

  // Header port
  input  logic         in_hdr_valid,
  output logic         in_hdr_ready,
  input  logic [127:0] in_hdr_data,
  input  logic [11:0]  in_hdr_ftag,
  input  logic         in_hdr_ftag_valid,
  input  logic [7:0]   in_hdr_handle,

  // Beat port
  input  logic         in_beat_valid,
  output logic         in_beat_ready,
  input  logic [255:0] in_beat_data,
  input  logic         in_beat_last,
  input  logic         in_beat_cpl,

  // Acknowledgement port
  input  logic         ack_in_valid,
  output logic         ack_in_ready,
  input  logic [11:0]  ack_in_ftag,
  input  logic         ack_in_ftag_valid,
  input  logic         ack_hold,

  // Foreign tags returned to the sibling in this port's message slot
  input  logic         message_hold,
  output logic         return_valid,
  output logic [11:0]  return_ftag,

  // Routing configuration
  input  logic [1:0]   die_link,
  input  logic [127:0] mem_base,
  input  logic [127:0] mem_limit,
  input  logic [63:0]  bus_range,

  // Epoch control and tracker
  input  logic [6:0]   current_epoch,
  input  logic         generation,
  input  logic         tag_hold,
  output logic         write_tagged,
  output logic         vector_request,
  output logic         inc_valid,
  output logic [1:0]   inc_dest,
  output logic [6:0]   inc_epoch,

  // Switch header push
  output logic         sw_push_valid,
  output logic         sw_push_read,
  output logic [124:0] sw_push_hdr,
  output logic [11:0]  sw_push_tag,
  output logic [11:0]  sw_push_ftag,
  output logic         sw_push_ftag_valid,
  output logic         sw_push_unrouted,
  output logic [1:0]   sw_push_egress,
  input  logic         sw_unrouted_pop,
  input  logic [11:0]  sw_unrouted_ftag,
  output logic         sw_unrouted_room,
  input  logic [2:0]   sw_posted_count,
  input  logic [2:0]   sw_read_count,
  output logic         np_stop,

  // Beat FIFO head
  output logic         sw_beat_valid,
  output logic [255:0] sw_beat_data,
  output logic         sw_beat_last,
  output logic         sw_beat_cpl,
  output logic         sw_beat_write,
  input  logic         sw_beat_pop,

  // Hold queue push
  output logic         hq_push_b_valid,
  output logic [63:0]  hq_push_b_data,
  output logic         hq_push_valid,
  output logic [15:0]  hq_push_rid,
  output logic [7:0]   hq_push_tag,
  output logic [1:0]   hq_push_egress,
  output logic [7:0]   hq_push_handle,
  output logic         hq_push_has_data,
  input  logic [6:0]   hq_used,

  // Configuration request and dropped headers
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [9:0]   cfg_index,
  output logic [31:0]  cfg_wdata,
  output logic [15:0]  cfg_rid,
  output logic [7:0]   cfg_tag,
  input  logic         cfg_busy,
  output logic         drop,
  output logic         drop_unrouted
);

  localparam logic [1:0] OWN = 2'(SEGMENT);

  // --------------------------------------------------------------------------
  // Header port register
  // --------------------------------------------------------------------------

  // The data flops load every cycle and the kind flags qualify them, so the
  // port stage needs no enable and is always emptied in the next cycle.
  logic [125:0] port_hdr;
  logic [11:0]  port_ftag;
  logic         port_ftag_valid;
  logic [7:0]   port_handle;
  logic         port_posted;
  logic         port_read;
  logic         port_cpl;
  logic         port_cfg;
  logic         port_drop;

  logic         hdr_take;
  logic [2:0]   in_kind;
  logic         next_posted;
  logic         next_read;
  logic         next_cpl;
  logic         next_cfg;
  logic         next_drop;

  assign hdr_take    = in_hdr_valid & in_hdr_ready;
  assign in_kind     = in_hdr_data[127:125];
  assign next_posted = hdr_take & (in_kind == KIND_MWR);
  assign next_read   = hdr_take & (in_kind == KIND_MRD);
  assign next_cpl    = hdr_take & ((in_kind == KIND_CPL) | (in_kind == KIND_CPLD));
  assign next_cfg    = hdr_take & (in_kind == KIND_CFG) & (SEGMENT == 0);
  assign next_drop   = hdr_take & ((in_kind[2] & (in_kind != KIND_CFG)) | ((in_kind == KIND_CFG) & (SEGMENT != 0)));

  always_ff @(posedge clk) begin
    port_hdr        <= in_hdr_data[125:0];
    port_ftag       <= in_hdr_ftag;
    port_ftag_valid <= in_hdr_ftag_valid;
    port_handle     <= in_hdr_handle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_posted <= 1'b0;
      port_read   <= 1'b0;
      port_cpl    <= 1'b0;
      port_cfg    <= 1'b0;
      port_drop   <= 1'b0;
    end else begin
      port_posted <= next_posted;
      port_read   <= next_read;
      port_cpl    <= next_cpl;
      port_cfg    <= next_cfg;
      port_drop   <= next_drop;
    end
  end

  // --------------------------------------------------------------------------
  // Route decode
  // --------------------------------------------------------------------------

  logic [31:0] address;
  logic [7:0]  bus;
  logic [3:0]  window_hit;
  logic [3:0]  range_hit;
  logic [3:0]  hit;
  logic        sibling;
  logic [1:0]  hit_index;
  logic [1:0]  dest_index;
  logic [1:0]  egress;

  assign address = port_hdr[51:20];
  assign bus     = port_hdr[119:112];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      window_hit[t] = (t != SEGMENT) & (mem_base[32*t +: 32] <= address) & (address <= mem_limit[32*t +: 32]);
      range_hit[t]  = (t != SEGMENT) & (bus_range[16*t +: 8] <= bus) & (bus <= bus_range[16*t+8 +: 8]);
    end
  end

  assign hit     = port_cpl ? range_hit : window_hit;
  assign sibling = ~|hit;

  always_comb begin
    hit_index = 2'd3;
    for (int t = 3; t >= 0; t--) begin
      if (hit[t]) begin
        hit_index = 2'(t);
      end
    end
  end

  assign dest_index = sibling ? OWN : hit_index;
  assign egress     = sibling ? die_link : hit_index;

  // Write from the sibling without a destination on either die
  logic unrouted;

  assign unrouted = port_posted & port_ftag_valid & sibling;

  // --------------------------------------------------------------------------
  // Posted writes and memory reads into the switch
  // --------------------------------------------------------------------------

  assign write_tagged       = port_posted;
  assign sw_push_valid      = port_posted | port_read;
  assign sw_push_read       = port_read;
  assign sw_push_hdr        = port_hdr[124:0];
  assign sw_push_tag        = port_posted ? {OWN, dest_index, current_epoch, generation} : 12'd0;
  assign sw_push_ftag       = (port_posted & port_ftag_valid) ? port_ftag : 12'd0;
  assign sw_push_ftag_valid = port_posted & port_ftag_valid;
  assign sw_push_unrouted   = unrouted;
  assign sw_push_egress     = egress;

  // Tracker increment, one cycle after tagging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_valid <= 1'b0;
    end else begin
      inc_valid <= port_posted & ~unrouted;
    end
  end

  always_ff @(posedge clk) begin
    inc_dest  <= dest_index;
    inc_epoch <= current_epoch;
  end

  // --------------------------------------------------------------------------
  // Completions into the hold queue
  // --------------------------------------------------------------------------

  // Half B goes to its macro in the port cycle while the vector is taken.
  // Half A follows one cycle later together with the vector.
  assign vector_request  = port_cpl;
  assign hq_push_b_valid = port_cpl;
  assign hq_push_b_data  = port_hdr[95:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hq_push_valid <= 1'b0;
    end else begin
      hq_push_valid <= port_cpl;
    end
  end

  always_ff @(posedge clk) begin
    hq_push_rid      <= port_hdr[119:104];
    hq_push_tag      <= port_hdr[103:96];
    hq_push_egress   <= egress;
    hq_push_handle   <= port_handle;
    hq_push_has_data <= port_hdr[125];
  end

  // --------------------------------------------------------------------------
  // Configuration requests and dropped kinds
  // --------------------------------------------------------------------------

  assign cfg_valid = port_cfg;
  assign cfg_write = port_hdr[124];
  assign cfg_index = port_hdr[73:64];
  assign cfg_wdata = port_hdr[31:0];
  assign cfg_rid   = port_hdr[119:104];
  assign cfg_tag   = port_hdr[103:96];
  assign drop      = port_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_unrouted <= 1'b0;
    end else begin
      drop_unrouted <= unrouted;
    end
  end

  // --------------------------------------------------------------------------
  // Header ready and memory-read stop
  // --------------------------------------------------------------------------

  // Both flags look two headers ahead: the one in the port stage and the one
  // that may be taken while the flag is shown.
  logic       posted_room;
  logic       hold_room;
  logic       cfg_room;
  logic [3:0] posted_ahead;
  logic [3:0] read_ahead;
  logic [7:0] hold_ahead;

  assign posted_ahead = {1'b0, sw_posted_count} + {3'b000, next_posted};
  assign read_ahead   = {1'b0, sw_read_count} + {3'b000, next_read};
  assign hold_ahead   = {1'b0, hq_used} + {7'd0, next_cpl};
  assign posted_room  = posted_ahead <= 4'd3;
  assign hold_room    = hold_ahead <= 8'd63;
  assign cfg_room     = (SEGMENT != 0) | ~(next_cfg | port_cfg | cfg_busy);

  // Quiet link at the die-link port
  logic own_write;
  logic seen_header;

  // While the link is quiet the port opens only in a cycle after one in
  // which a header other than an own posted write was presented and not
  // taken, and the header after a take waits one cycle.
  assign own_write   = in_hdr_valid & (in_kind == KIND_MWR) & ~in_hdr_ftag_valid;
  assign seen_header = in_hdr_valid & ~hdr_take & ~own_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_hdr_ready      <= 1'b0;
      np_stop           <= 1'b1;
      foreign_presented <= 1'b0;
    end else begin
      in_hdr_ready      <= posted_room & hold_room & cfg_room & ~hold_headers & ~tag_hold
                         & (~hold_own_writes | seen_header);
      np_stop           <= read_ahead >= 4'd4;
      foreign_presented <= in_hdr_valid & (in_kind == KIND_MWR) & in_hdr_ftag_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Beat FIFO
  // --------------------------------------------------------------------------

  // Four entries written straight from the port. The entry under the write
  // pointer loads every cycle while the port is ready and counts only when a
  // beat was valid, so its clock enable comes from flops alone. Two entries
  // cover the header decode cycle, the third the ready flag, and the fourth
  // a header that arrives one cycle behind its beat.
  localparam int BEATS = 4;

  logic [BEATS-1:0]        beat_write_slot;
  logic [BEATS-1:0]        beat_read_slot;
  logic [2:0]              beat_count;
  logic [2:0]              beat_count_next;
  logic                    beat_push;
  logic [BEATS-1:0][257:0] beat_entry;
  logic [BEATS-1:0]        beat_clock;

  assign beat_push = in_beat_valid & in_beat_ready;

  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    weft_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_beat_ready & beat_write_slot[i]),
      .test_mode (test_mode),
      .gclk      (beat_clock[i])
    );

    logic [257:0] stored;

    always_ff @(posedge beat_clock[i]) begin
      stored <= {in_beat_cpl, in_beat_last, in_beat_data};
    end

    assign beat_entry[i] = stored;
  end

  always_comb begin
    beat_count_next = beat_count;
    if (beat_push & ~sw_beat_pop) begin
      beat_count_next = beat_count + 3'd1;
    end else if (~beat_push & sw_beat_pop) begin
      beat_count_next = beat_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_slot <= 4'b0001;
      beat_read_slot  <= 4'b0001;
      beat_count      <= 3'd0;
      in_beat_ready   <= 1'b0;
    end else begin
      if (beat_push) begin
        beat_write_slot <= {beat_write_slot[2:0], beat_write_slot[3]};
      end
      if (sw_beat_pop) begin
        beat_read_slot <= {beat_read_slot[2:0], beat_read_slot[3]};
      end
      beat_count    <= beat_count_next;
      in_beat_ready <= beat_count_next <= 3'd3;
    end
  end

  // Head of the FIFO
  logic [255:0] beat_head;

  always_comb begin
    beat_head = '0;
    for (int i = 0; i < BEATS; i++) begin
      beat_head = beat_head | (beat_entry[i][255:0] & {256{beat_read_slot[i]}});
    end
  end

  // Head flags
  // The valid, last and completion flags of the head are registered from the
  // entry that heads the FIFO in the next cycle, with the pop as the last
  // select, so the switch's grant starts from flops and not from the read
  // slot's 256-bit mux. The write flag is a separate copy for the switch's
  // drop pop, which keeps that pop off the grant's nets.
  logic [BEATS-1:0] beat_after_slot;
  logic [1:0]       entry_flags;
  logic [1:0]       flags_first;
  logic [1:0]       flags_stay;
  logic [1:0]       flags_after;
  logic [1:0]       flags_next;
  logic             head_valid;
  logic             head_write;
  logic [1:0]       head_flags;

  assign beat_after_slot = {beat_read_slot[2:0], beat_read_slot[3]};

  always_comb begin
    flags_first = '0;
    flags_stay  = '0;
    flags_after = '0;
    for (int i = 0; i < BEATS; i++) begin
      entry_flags = (in_beat_ready & beat_write_slot[i]) ? {in_beat_cpl, in_beat_last} : beat_entry[i][257:256];
      if (i == 0) begin
        flags_first = entry_flags;
      end
      flags_stay  = flags_stay | (entry_flags & {2{beat_read_slot[i]}});
      flags_after = flags_after | (entry_flags & {2{beat_after_slot[i]}});
    end
  end

  assign flags_next = !rst_n ? flags_first : (sw_beat_pop ? flags_after : flags_stay);

  always_ff @(posedge clk) begin
    head_flags <= flags_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_write <= 1'b0;
    end else begin
      head_valid <= beat_count_next != 3'd0;
      head_write <= (beat_count_next != 3'd0) & ~flags_next[1];
    end
  end

  assign sw_beat_valid = head_valid;
  assign sw_beat_data  = beat_head;
  assign sw_beat_last  = head_flags[0];
  assign sw_beat_cpl   = head_flags[1];
  assign sw_beat_write = head_write;

  // --------------------------------------------------------------------------
  // Acknowledgement port register
  // --------------------------------------------------------------------------

  logic        ack_valid;
  logic [11:0] ack_ftag;
  logic        ack_ftag_valid;

  always_ff @(posedge clk) begin
    ack_ftag       <= ack_in_ftag;
    ack_ftag_valid <= ack_in_ftag_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid    <= 1'b0;
      ack_in_ready <= 1'b0;
    end else begin
      ack_valid    <= ack_in_valid & ack_in_ready;
      ack_in_ready <= ~ack_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Foreign tag of a dropped write
  // --------------------------------------------------------------------------

  // The tag takes the port's message slot when the acknowledgement there
  // carries none. The message port's hold is copied here a cycle late, so
  // no path crosses the die twice. The copy still stops the tag before the
  // acknowledgements stop, because they pass two registers on their way.
  logic        ack_returns;
  logic        unrouted_valid;
  logic [11:0] unrouted_ftag;
  logic        unrouted_hold;
  logic        unrouted_send;

  assign ack_returns   = ack_valid & ack_ftag_valid;
  assign unrouted_send = unrouted_valid & ~ack_returns & ~unrouted_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unrouted_valid <= 1'b0;
      unrouted_hold  <= 1'b0;
    end else begin
      unrouted_valid <= sw_unrouted_pop | (unrouted_valid & ~unrouted_send);
      unrouted_hold  <= message_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (sw_unrouted_pop) begin
      unrouted_ftag <= sw_unrouted_ftag;
    end
  end

  assign sw_unrouted_room = ~unrouted_valid | unrouted_send;
  assign return_valid     = ack_returns | unrouted_send;
  assign return_ftag      = ack_returns ? ack_ftag : unrouted_ftag;

endmodule
