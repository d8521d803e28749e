// ============================================================================
// switch.sv : 4x4 header and payload crossbar with egress ports
// ============================================================================

module switch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Header push from each ingress
  input  logic [3:0]        push_valid,
  input  logic [3:0]        push_read,
  input  logic [3:0][124:0] push_hdr,
  input  logic [3:0][11:0]  push_tag,
  input  logic [3:0][11:0]  push_ftag,
  input  logic [3:0]        push_ftag_valid,
  input  logic [3:0]        push_unrouted,
  input  logic [3:0][1:0]   push_egress,
  output logic [3:0][2:0]   posted_count,
  output logic [3:0][2:0]   read_count,

  // Beat FIFO heads
  input  logic [3:0]        beat_valid,
  input  logic [3:0][255:0] beat_data,
  input  logic [3:0]        beat_last,
  input  logic [3:0]        beat_cpl,
  input  logic [3:0]        beat_write,
  output logic [3:0]        beat_pop,

  // Writes from the sibling dropped at the head of their posted queue
  input  logic [3:0]        unrouted_room,
  output logic [3:0]        unrouted_pop,
  output logic [3:0][11:0]  unrouted_ftag,

  // Released completions
  input  logic [3:0]        rel_valid,
  input  logic [3:0]        rel_has_data,
  input  logic [3:0][15:0]  rel_rid,
  input  logic [3:0][7:0]   rel_tag,
  input  logic [3:0][1:0]   rel_egress,
  input  logic [3:0][63:0]  rel_half_b,
  output logic [3:0]        cpl_credit,
  output logic [3:0]        egress_free,

  // Configuration response
  input  logic              cfg_rsp_valid,
  input  logic [127:0]      cfg_rsp_hdr,
  output logic              cfg_rsp_taken,

  // Egress ports
  output logic [3:0]        out_hdr_valid,
  input  logic [3:0]        out_hdr_ready,
  output logic [3:0][127:0] out_hdr_data,
  output logic [3:0][11:0]  out_hdr_tag,
  output logic [3:0][11:0]  out_hdr_ftag,
  output logic [3:0]        out_hdr_ftag_valid,
  output logic [3:0]        out_beat_valid,
  input  logic [3:0]        out_beat_ready,
  output logic [3:0][255:0] out_beat_data,
  output logic [3:0]        out_beat_last,
  input  logic [3:0]        out_np_stop
);

  localparam int POSTED = 4;
  localparam int READS  = 4;
  localparam int CPLS   = 4;

  // Rotating priority: the first request above the last grant, else the lowest
  function automatic logic [4:0] rotate_pick(input logic [4:0] request, input logic [4:0] last);
    logic [4:0] above;
    logic [4:0] upper;
    above = ~(last | (last - 5'd1));
    upper = request & above;
    if (upper != 5'd0) begin
      rotate_pick = upper & (~upper + 5'd1);
    end else begin
      rotate_pick = request & (~request + 5'd1);
    end
  endfunction

  // Routing bits of the entry that heads a queue in the next cycle. The pop
  // comes late from the arbiters, so it only picks between two values taken
  // from the entries and this cycle's push.
  function automatic logic [2:0] next_head(input logic [3:0][2:0] fields, input logic [3:0] read_slot,
                                           input logic [3:0] write_slot, input logic push,
                                           input logic [2:0] pushed, input logic pop);
    logic [3:0] after_slot;
    logic [2:0] field;
    logic [2:0] stay;
    logic [2:0] after;
    after_slot = {read_slot[2:0], read_slot[3]};
    stay       = '0;
    after      = '0;
    for (int i = 0; i < 4; i++) begin
      field = (push & write_slot[i]) ? pushed : fields[i];
      stay  = stay | (field & {3{read_slot[i]}});
      after = after | (field & {3{after_slot[i]}});
    end
    next_head = pop ? after : stay;
  endfunction

  // Per input offer to the egress arbiters
  logic [3:0]         offer_valid;
  logic [3:0][1:0]    offer_egress;
  logic [3:0]         offer_payload;
  logic [3:0][127:0]  offer_hdr;
  logic [3:0][11:0]   offer_tag;
  logic [3:0][11:0]   offer_ftag;
  logic [3:0]         offer_ftag_valid;
  logic [3:0][2:0]    offer_class;
  logic [3:0]         taken;
  logic [3:0]         posted_class;

  // Egress state
  logic [3:0]         lock_valid;
  logic [3:0][3:0]    lock_source;
  logic [3:0]         np_stop_seen;
  logic [3:0]         in_packet;
  logic [3:0]         unrouted_stream;
  logic [3:0][3:0]    main_source;
  logic [3:0][3:0]    skid_source;
  logic [3:0]         hdr_take;
  logic [3:0]         hdr_main_open;

  // ==========================================================================
  // Input side
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_input

    // ------------------------------------------------------------------------
    // Posted header queue
    // ------------------------------------------------------------------------

    logic                    posted_push;
    logic                    posted_sent;
    logic                    posted_pop;
    logic [POSTED-1:0]       posted_write_slot;
    logic [POSTED-1:0]       posted_read_slot;
    logic [POSTED-1:0]       posted_held;
    logic [POSTED-1:0]       posted_pop_slots;
    logic [2:0]              posted_number;
    logic [POSTED-1:0][152:0] posted_entry;
    logic [POSTED-1:0]       posted_clock;
    logic [152:0]            posted_head;

    assign posted_push      = push_valid[s] & ~push_read[s];
    assign posted_sent      = taken[s] & offer_class[s][0];
    assign posted_pop       = posted_sent | unrouted_pop[s];
    assign posted_pop_slots = posted_read_slot & {POSTED{posted_pop}};

    for (genvar i = 0; i < POSTED; i++) begin : g_posted
      weft_clock_gate u_gate (
        .clk       (clk),
        .enable    (posted_push & posted_write_slot[i]),
        .test_mode (test_mode),
        .gclk      (posted_clock[i])
      );

      logic [152:0] stored;

      always_ff @(posedge posted_clock[i]) begin
        stored <= {push_unrouted[s], push_egress[s], push_ftag_valid[s], push_ftag[s], push_tag[s], push_hdr[s]};
      end

      assign posted_entry[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        posted_write_slot <= 4'b0001;
        posted_read_slot  <= 4'b0001;
        posted_held       <= '0;
        posted_number     <= 3'd0;
      end else begin
        if (posted_push) begin
          posted_write_slot <= {posted_write_slot[2:0], posted_write_slot[3]};
        end
        if (posted_pop) begin
          posted_read_slot <= {posted_read_slot[2:0], posted_read_slot[3]};
        end
        posted_held   <= (posted_held | (posted_write_slot & {POSTED{posted_push}})) & ~posted_pop_slots;
        posted_number <= posted_count[s];
      end
    end

    assign posted_count[s] = posted_number + 3'(posted_push) - 3'(posted_pop);

    always_comb begin
      posted_head = '0;
      for (int i = 0; i < POSTED; i++) begin
        posted_head = posted_head | (posted_entry[i] & {153{posted_read_slot[i]}});
      end
    end

    // Registered egress of the head entry
    logic [POSTED-1:0][2:0] posted_fields;
    logic [1:0]             posted_route;
    logic [2:0]             route_stay;
    logic [2:0]             route_after;
    logic                   present_stay;
    logic                   present_after;
    logic                   posted_ready;
    logic                   posted_drop;

    for (genvar i = 0; i < POSTED; i++) begin : g_posted_field
      assign posted_fields[i] = posted_entry[i][152:150];
    end

    assign route_stay    = next_head(posted_fields, posted_read_slot, posted_write_slot, posted_push,
                                     {push_unrouted[s], push_egress[s]}, 1'b0);
    assign route_after   = next_head(posted_fields, posted_read_slot, posted_write_slot, posted_push,
                                     {push_unrouted[s], push_egress[s]}, 1'b1);
    assign present_stay  = (posted_number != 3'd0) | posted_push;
    assign present_after = (posted_number > 3'd1) | ((posted_number == 3'd1) & posted_push);

    always_ff @(posedge clk) begin
      posted_route <= posted_pop ? route_after[1:0] : route_stay[1:0];
    end

    // Head present and routed, or present and marked for dropping. Both flags
    // are formed ahead of the pop, so the drop flag of the entry adds no gate
    // between the beat FIFO head and the grant.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        posted_ready <= 1'b0;
        posted_drop  <= 1'b0;
      end else begin
        posted_ready <= posted_pop ? (present_after & ~route_after[2]) : (present_stay & ~route_stay[2]);
        posted_drop  <= posted_pop ? (present_after & route_after[2]) : (present_stay & route_stay[2]);
      end
    end

    // ------------------------------------------------------------------------
    // Memory-read side queue
    // ------------------------------------------------------------------------

    // Each read keeps a mask of the posted slots that were filled when it
    // arrived. A masked write that leaves the queue moves into the read's
    // mask of egress registers (main or skid), follows its header from skid
    // to main, and the read waits until every one of those writes has been
    // taken at its egress port.
    logic                    read_push;
    logic                    read_pop;
    logic [READS-1:0]        read_write_slot;
    logic [READS-1:0]        read_read_slot;
    logic [2:0]              read_number;
    logic [READS-1:0][126:0] read_entry;
    logic [READS-1:0][POSTED-1:0] read_mask;
    logic [READS-1:0][3:0]   read_wait_main;
    logic [READS-1:0][3:0]   read_wait_skid;
    logic [3:0]              read_head_wait;
    logic [3:0]              main_from_input;
    logic [3:0]              skid_from_input;
    logic [3:0]              posted_pop_egress;
    logic [READS-1:0]        read_clock;
    logic [126:0]            read_head;
    logic [POSTED-1:0]       read_head_mask;

    assign read_push = push_valid[s] & push_read[s];

    for (genvar e = 0; e < 4; e++) begin : g_shown
      assign main_from_input[e]   = main_source[e][s];
      assign skid_from_input[e]   = skid_source[e][s];
      assign posted_pop_egress[e] = posted_sent & (offer_egress[s] == 2'(e));
    end
    assign read_pop  = taken[s] & offer_class[s][2];

    for (genvar i = 0; i < READS; i++) begin : g_read
      weft_clock_gate u_gate (
        .clk       (clk),
        .enable    (read_push & read_write_slot[i]),
        .test_mode (test_mode),
        .gclk      (read_clock[i])
      );

      logic [126:0] stored;

      always_ff @(posedge read_clock[i]) begin
        stored <= {push_egress[s], push_hdr[s]};
      end

      assign read_entry[i] = stored;

      logic [POSTED-1:0] base_slots;
      logic [3:0]        base_main;
      logic [3:0]        base_skid;
      logic [3:0]        masked_pop;

      assign base_slots = (read_push & read_write_slot[i]) ? posted_held : read_mask[i];
      assign base_main  = (read_push & read_write_slot[i]) ? main_from_input : read_wait_main[i];
      assign base_skid  = (read_push & read_write_slot[i]) ? skid_from_input : read_wait_skid[i];
      assign masked_pop = posted_pop_egress & {4{|(base_slots & posted_pop_slots)}};

      always_ff @(posedge clk) begin
        read_mask[i]      <= base_slots & ~posted_pop_slots;
        read_wait_main[i] <= (base_main & ~hdr_take) | (base_skid & hdr_take) | (masked_pop & hdr_main_open);
        read_wait_skid[i] <= (base_skid & ~hdr_take) | (masked_pop & ~hdr_main_open);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_write_slot <= 4'b0001;
        read_read_slot  <= 4'b0001;
        read_number     <= 3'd0;
      end else begin
        if (read_push) begin
          read_write_slot <= {read_write_slot[2:0], read_write_slot[3]};
        end
        if (read_pop) begin
          read_read_slot <= {read_read_slot[2:0], read_read_slot[3]};
        end
        read_number <= read_count[s];
      end
    end

    assign read_count[s] = read_number + 3'(read_push) - 3'(read_pop);

    always_comb begin
      read_head      = '0;
      read_head_mask = '0;
      read_head_wait = '0;
      for (int i = 0; i < READS; i++) begin
        read_head_wait = read_head_wait | ((read_wait_main[i] | read_wait_skid[i]) & {4{read_read_slot[i]}});
        read_head      = read_head | (read_entry[i] & {127{read_read_slot[i]}});
        read_head_mask = read_head_mask | (read_mask[i] & {POSTED{read_read_slot[i]}});
      end
    end

    // Registered egress of the head entry
    logic [READS-1:0][2:0] read_fields;
    logic [2:0]            read_route;

    for (genvar i = 0; i < READS; i++) begin : g_read_field
      assign read_fields[i] = {1'b0, read_entry[i][126:125]};
    end

    always_ff @(posedge clk) begin
      read_route <= next_head(read_fields, read_read_slot, read_write_slot, read_push,
                              {1'b0, push_egress[s]}, read_pop);
    end

    // ------------------------------------------------------------------------
    // Released completion queue
    // ------------------------------------------------------------------------

    logic                   cpl_pop;
    logic [CPLS-1:0]        cpl_write_slot;
    logic [CPLS-1:0]        cpl_read_slot;
    logic [2:0]             cpl_number;
    logic [CPLS-1:0][90:0]  cpl_entry;
    logic [CPLS-1:0]        cpl_clock;
    logic [90:0]            cpl_head;

    assign cpl_pop = taken[s] & offer_class[s][1];

    for (genvar i = 0; i < CPLS; i++) begin : g_cpl
      weft_clock_gate u_gate (
        .clk       (clk),
        .enable    (rel_valid[s] & cpl_write_slot[i]),
        .test_mode (test_mode),
        .gclk      (cpl_clock[i])
      );

      logic [90:0] stored;

      always_ff @(posedge cpl_clock[i]) begin
        stored <= {rel_egress[s], rel_has_data[s], rel_rid[s], rel_tag[s], rel_half_b[s]};
      end

      assign cpl_entry[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cpl_write_slot <= 4'b0001;
        cpl_read_slot  <= 4'b0001;
        cpl_number     <= 3'd0;
        cpl_credit[s]  <= 1'b0;
      end else begin
        if (rel_valid[s]) begin
          cpl_write_slot <= {cpl_write_slot[2:0], cpl_write_slot[3]};
        end
        if (cpl_pop) begin
          cpl_read_slot <= {cpl_read_slot[2:0], cpl_read_slot[3]};
        end
        cpl_number    <= cpl_number + 3'(rel_valid[s]) - 3'(cpl_pop);
        cpl_credit[s] <= cpl_pop;
      end
    end

    always_comb begin
      cpl_head = '0;
      for (int i = 0; i < CPLS; i++) begin
        cpl_head = cpl_head | (cpl_entry[i] & {91{cpl_read_slot[i]}});
      end
    end

    // Registered egress and data flag of the head entry
    logic [CPLS-1:0][2:0] cpl_fields;
    logic [2:0]           cpl_route;

    for (genvar i = 0; i < CPLS; i++) begin : g_cpl_field
      assign cpl_fields[i] = cpl_entry[i][90:88];
    end

    always_ff @(posedge clk) begin
      cpl_route <= next_head(cpl_fields, cpl_read_slot, cpl_write_slot, rel_valid[s],
                             {rel_egress[s], rel_has_data[s]}, cpl_pop);
    end

    // ------------------------------------------------------------------------
    // Offer
    // ------------------------------------------------------------------------

    // A payload packet is offered only when its first beat heads the beat
    // FIFO. The completion mark of that beat tells which header it belongs to.
    logic        first_beat;
    logic        eligible_posted;
    logic        eligible_cpl;
    logic        eligible_read;
    logic [2:0]  class_last;
    logic [2:0]  class_pick;
    logic [2:0]  class_last_n;
    logic [2:0]  class_data;
    logic [1:0]  posted_egress;
    logic [1:0]  read_egress;
    logic [1:0]  cpl_egress;
    logic        cpl_has_data;
    logic [127:0] cpl_rebuilt;

    assign posted_egress = posted_route;
    assign read_egress   = read_route[1:0];
    assign cpl_egress    = cpl_route[2:1];
    assign cpl_has_data  = cpl_route[0];
    assign first_beat    = beat_valid[s] & ~in_packet[s];

    assign eligible_posted = posted_ready & first_beat & ~beat_cpl[s] & ~lock_valid[posted_egress];
    assign eligible_cpl    = (cpl_number != 3'd0) & (~cpl_has_data | (first_beat & beat_cpl[s])) & ~lock_valid[cpl_egress];
    assign eligible_read   = (read_number != 3'd0) & ~|read_head_mask & ~|read_head_wait & ~np_stop_seen[read_egress] & ~lock_valid[read_egress];

    assign class_pick = 3'(rotate_pick({2'b00, eligible_read, eligible_cpl, eligible_posted}, {2'b00, class_last}));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        class_last <= 3'b100;
      end else if (taken[s]) begin
        class_last <= class_pick;
      end
    end

    // The header and tag muxes take their own pick from an inverted copy of
    // the last class, so the 128-bit load stays off the pick of the grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        class_last_n <= 3'b011;
      end else if (taken[s]) begin
        class_last_n <= ~class_pick;
      end
    end

    assign class_data = 3'(rotate_pick({2'b00, eligible_read, eligible_cpl, eligible_posted}, {2'b00, ~class_last_n}));

    // Completion header rebuilt from its two halves
    assign cpl_rebuilt = {2'b01, cpl_has_data, 5'd0, cpl_head[87:72], cpl_head[71:64], cpl_head[63:0], 32'd0};

    assign offer_class[s]      = class_pick;
    assign offer_valid[s]      = |class_pick;
    assign offer_payload[s]    = class_pick[0] | (class_pick[1] & cpl_has_data);
    assign offer_egress[s]     = (posted_egress & {2{class_pick[0]}})
                               | (cpl_egress & {2{class_pick[1]}})
                               | (read_egress & {2{class_pick[2]}});
    assign offer_hdr[s]        = ({3'b000, posted_head[124:0]} & {128{class_data[0]}})
                               | (cpl_rebuilt & {128{class_data[1]}})
                               | ({3'b001, read_head[124:0]} & {128{class_data[2]}});
    assign offer_tag[s]        = posted_head[136:125] & {12{class_data[0]}};
    assign offer_ftag[s]       = posted_head[148:137] & {12{class_data[0]}};
    assign offer_ftag_valid[s] = posted_head[149] & class_data[0];
    assign posted_class[s]     = class_pick[0];

    // Dropped write, popped with its first beat. The ingress's write flag is
    // a copy of its valid and completion flags kept for this pop alone.
    assign unrouted_pop[s]  = posted_drop & beat_write[s] & ~in_packet[s] & unrouted_room[s];
    assign unrouted_ftag[s] = posted_head[148:137];

  end

  // ==========================================================================
  // Egress side
  // ==========================================================================

  logic [3:0][3:0] taken_by_egress;
  logic [3:0][3:0] stream_by_egress;
  logic            cfg_taken;

  for (genvar e = 0; e < 4; e++) begin : g_egress

    logic [4:0]   request;
    logic [4:0]   grant;
    logic [4:0]   last;
    logic [4:0]   last_n;
    logic [4:0]   select;
    logic         hdr_free;
    logic         beat_free;
    logic         beat_main_open;
    logic         beat_move;
    logic         payload;
    logic         winner_last;
    logic         stream_last;
    logic         stream_beat;
    logic         move_new;
    logic         move_stream;
    logic [3:0]   beat_select;
    logic [3:0]   new_source;
    logic [127:0] hdr_mux;
    logic [11:0]  tag_mux;
    logic [11:0]  ftag_mux;
    logic         ftag_valid_mux;
    logic [255:0] beat_mux;
    logic         last_mux;
    logic         hdr_skid_valid;
    logic         beat_skid_valid;
    logic [152:0] hdr_word;
    logic [152:0] hdr_skid;
    logic [152:0] hdr_out;
    logic [256:0] beat_word;
    logic [256:0] beat_skid;
    logic [256:0] beat_out;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        request[s] = offer_valid[s] & (offer_egress[s] == 2'(e));
      end
      request[4] = (e == 0) & cfg_rsp_valid & ~lock_valid[e];
    end

    assign grant       = rotate_pick(request, last);
    assign select      = rotate_pick(request, ~last_n);
    assign payload     = |(grant[3:0] & offer_payload);
    assign winner_last = |(grant[3:0] & beat_last);
    assign stream_beat = |(lock_source[e] & beat_valid);
    assign stream_last = |(lock_source[e] & beat_last);

    // The arbiter sees only the skid flags, so no ready input reaches it.
    // A word moved while the port register is held goes into the skid.
    assign hdr_free          = ~hdr_skid_valid;
    assign beat_free         = ~beat_skid_valid;
    assign hdr_take[e]       = out_hdr_valid[e] & out_hdr_ready[e];
    assign hdr_main_open[e]  = ~out_hdr_valid[e] | out_hdr_ready[e];
    assign beat_main_open    = ~out_beat_valid[e] | out_beat_ready[e];
    assign move_new          = |grant & hdr_free & (~payload | beat_free);
    assign move_stream       = lock_valid[e] & stream_beat & beat_free;
    assign beat_move         = (move_new & payload) | move_stream;
    assign new_source        = grant[3:0] & posted_class;

    assign taken_by_egress[e]     = grant[3:0] & {4{move_new}};
    assign stream_by_egress[e]    = lock_source[e] & {4{move_stream}};
    if (e == 0) begin : g_cfg
      assign cfg_taken = grant[4] & move_new;
    end

    always_comb begin
      hdr_mux        = cfg_rsp_hdr & {128{select[4]}};
      tag_mux        = '0;
      ftag_mux       = '0;
      ftag_valid_mux = 1'b0;
      for (int s = 0; s < 4; s++) begin
        hdr_mux        = hdr_mux | (offer_hdr[s] & {128{select[s]}});
        tag_mux        = tag_mux | (offer_tag[s] & {12{select[s]}});
        ftag_mux       = ftag_mux | (offer_ftag[s] & {12{select[s]}});
        ftag_valid_mux = ftag_valid_mux | (offer_ftag_valid[s] & select[s]);
      end
    end

    // A full skid entry is a fifth source of the beat mux, so the late grant
    // passes one select mux and no mux after the data
    assign beat_select = (lock_valid[e] | beat_skid_valid) ? (lock_source[e] & {4{~beat_skid_valid}}) : select[3:0];
    assign last_mux    = beat_skid_valid ? beat_skid[256] : (lock_valid[e] ? stream_last : winner_last);

    always_comb begin
      beat_mux = beat_skid[255:0] & {256{beat_skid_valid}};
      for (int s = 0; s < 4; s++) begin
        beat_mux = beat_mux | (beat_data[s] & {256{beat_select[s]}});
      end
    end

    // The data muxes take their own grant from an inverted copy of the last
    // grant, so their 400-bit load stays off the grant of the valid flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_n <= 5'b01111;
      end else if (move_new) begin
        last_n <= ~grant;
      end
    end

    // Arbiter and packet lock
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last           <= 5'b10000;
        lock_valid[e]  <= 1'b0;
        lock_source[e] <= 4'd0;
      end else begin
        if (move_new) begin
          last <= grant;
        end
        if (move_new & payload & ~winner_last) begin
          lock_valid[e]  <= 1'b1;
          lock_source[e] <= grant[3:0];
        end else if (move_stream & stream_last) begin
          lock_valid[e] <= 1'b0;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Egress port registers and skid entries
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_hdr_valid[e]  <= 1'b0;
        out_beat_valid[e] <= 1'b0;
        hdr_skid_valid    <= 1'b0;
        beat_skid_valid   <= 1'b0;
        egress_free[e]    <= 1'b0;
        np_stop_seen[e]   <= 1'b1;
        main_source[e]    <= 4'd0;
        skid_source[e]    <= 4'd0;
      end else begin
        if (hdr_main_open[e]) begin
          out_hdr_valid[e] <= hdr_skid_valid | move_new;
          main_source[e]   <= hdr_skid_valid ? skid_source[e] : (new_source & {4{move_new}});
        end
        if (hdr_skid_valid) begin
          hdr_skid_valid <= ~hdr_main_open[e];
          if (hdr_main_open[e]) begin
            skid_source[e] <= 4'd0;
          end
        end else begin
          hdr_skid_valid <= move_new & ~hdr_main_open[e];
          skid_source[e] <= new_source & {4{move_new & ~hdr_main_open[e]}};
        end
        if (beat_main_open) begin
          out_beat_valid[e] <= beat_skid_valid | beat_move;
        end
        if (beat_skid_valid) begin
          beat_skid_valid <= ~beat_main_open;
        end else begin
          beat_skid_valid <= beat_move & ~beat_main_open;
        end
        egress_free[e]  <= hdr_free;
        np_stop_seen[e] <= out_np_stop[e];
      end
    end

    // The port registers load whenever their port is free, valid or not. They
    // take a load enable on the free clock, not a clock gate, because the
    // ready inputs arrive too late for a gate's early clock. A skid entry
    // loads every cycle while it is empty.
    logic hdr_skid_clock;
    logic beat_skid_clock;

    weft_clock_gate u_hdr_skid_gate (
      .clk       (clk),
      .enable    (hdr_free),
      .test_mode (test_mode),
      .gclk      (hdr_skid_clock)
    );

    weft_clock_gate u_beat_skid_gate (
      .clk       (clk),
      .enable    (beat_free),
      .test_mode (test_mode),
      .gclk      (beat_skid_clock)
    );

    assign hdr_word  = {ftag_valid_mux, ftag_mux, tag_mux, hdr_mux};
    assign beat_word = {last_mux, beat_mux};

    always_ff @(posedge hdr_skid_clock) begin
      hdr_skid <= hdr_word;
    end

    always_ff @(posedge beat_skid_clock) begin
      beat_skid <= beat_word;
    end

    always_ff @(posedge clk) begin
      if (hdr_main_open[e]) begin
        hdr_out <= hdr_skid_valid ? hdr_skid : hdr_word;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_main_open) begin
        beat_out <= beat_word;
      end
    end

    assign out_hdr_data[e]       = hdr_out[127:0];
    assign out_hdr_tag[e]        = hdr_out[139:128];
    assign out_hdr_ftag[e]       = hdr_out[151:140];
    assign out_hdr_ftag_valid[e] = hdr_out[152];
    assign out_beat_data[e]      = beat_out[255:0];
    assign out_beat_last[e]      = beat_out[256];

  end

  // ==========================================================================
  // Pops
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_pop
    logic [3:0] taken_here;
    logic [3:0] stream_here;

    for (genvar e = 0; e < 4; e++) begin : g_egress_bit
      assign taken_here[e]  = taken_by_egress[e][s];
      assign stream_here[e] = stream_by_egress[e][s];
    end

    assign taken[s]    = |taken_here;
    assign beat_pop[s] = (|stream_here) | (taken[s] & offer_payload[s]) | unrouted_pop[s]
                       | (unrouted_stream[s] & beat_valid[s]);
  end

  assign cfg_rsp_taken = cfg_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet       <= '0;
      unrouted_stream <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (beat_pop[s]) begin
          in_packet[s] <= ~beat_last[s];
        end
        if (unrouted_pop[s]) begin
          unrouted_stream[s] <= ~beat_last[s];
        end else if (unrouted_stream[s] & beat_valid[s] & beat_last[s]) begin
          unrouted_stream[s] <= 1'b0;
        end
      end
    end
  end

endmodule
