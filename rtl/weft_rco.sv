// ============================================================================
// weft_rco.sv : top level, ordering hub for four segments
// ============================================================================

module weft_rco (
  // Clocks, resets and test
  input  logic           clk_core,
  input  logic           clk_d2d,
  input  logic           rst_core_n,
  input  logic           rst_d2d_n,
  input  logic           scan_clk,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  // Segment 0
  input  logic           seg0_in_hdr_valid,
  output logic           seg0_in_hdr_ready,
  input  logic [127:0]   seg0_in_hdr_data,
  input  logic [11:0]    seg0_in_hdr_ftag,
  input  logic           seg0_in_hdr_ftag_valid,
  input  logic [7:0]     seg0_in_hdr_handle,
  input  logic           seg0_in_beat_valid,
  output logic           seg0_in_beat_ready,
  input  logic [255:0]   seg0_in_beat_data,
  input  logic           seg0_in_beat_last,
  input  logic           seg0_in_beat_cpl,
  output logic           seg0_out_hdr_valid,
  input  logic           seg0_out_hdr_ready,
  output logic [127:0]   seg0_out_hdr_data,
  output logic [11:0]    seg0_out_hdr_tag,
  output logic [11:0]    seg0_out_hdr_ftag,
  output logic           seg0_out_hdr_ftag_valid,
  output logic           seg0_out_beat_valid,
  input  logic           seg0_out_beat_ready,
  output logic [255:0]   seg0_out_beat_data,
  output logic           seg0_out_beat_last,
  input  logic           seg0_out_np_stop,
  input  logic           seg0_ack_valid,
  output logic           seg0_ack_ready,
  input  logic [11:0]    seg0_ack_tag,
  input  logic [11:0]    seg0_ack_ftag,
  input  logic           seg0_ack_ftag_valid,
  output logic           seg0_cpl_rel_valid,
  input  logic           seg0_cpl_rel_ready,
  output logic [7:0]     seg0_cpl_rel_handle,
  output logic           seg0_cpl_stop,
  output logic           seg0_np_stop,

  // Segment 1
  input  logic           seg1_in_hdr_valid,
  output logic           seg1_in_hdr_ready,
  input  logic [127:0]   seg1_in_hdr_data,
  input  logic [11:0]    seg1_in_hdr_ftag,
  input  logic           seg1_in_hdr_ftag_valid,
  input  logic [7:0]     seg1_in_hdr_handle,
  input  logic           seg1_in_beat_valid,
  output logic           seg1_in_beat_ready,
  input  logic [255:0]   seg1_in_beat_data,
  input  logic           seg1_in_beat_last,
  input  logic           seg1_in_beat_cpl,
  output logic           seg1_out_hdr_valid,
  input  logic           seg1_out_hdr_ready,
  output logic [127:0]   seg1_out_hdr_data,
  output logic [11:0]    seg1_out_hdr_tag,
  output logic [11:0]    seg1_out_hdr_ftag,
  output logic           seg1_out_hdr_ftag_valid,
  output logic           seg1_out_beat_valid,
  input  logic           seg1_out_beat_ready,
  output logic [255:0]   seg1_out_beat_data,
  output logic           seg1_out_beat_last,
  input  logic           seg1_out_np_stop,
  input  logic           seg1_ack_valid,
  output logic           seg1_ack_ready,
  input  logic [11:0]    seg1_ack_tag,
  input  logic [11:0]    seg1_ack_ftag,
  input  logic           seg1_ack_ftag_valid,
  output logic           seg1_cpl_rel_valid,
  input  logic           seg1_cpl_rel_ready,
  output logic [7:0]     seg1_cpl_rel_handle,
  output logic           seg1_cpl_stop,
  output logic           seg1_np_stop,

  // Segment 2
  input  logic           seg2_in_hdr_valid,
  output logic           seg2_in_hdr_ready,
  input  logic [127:0]   seg2_in_hdr_data,
  input  logic [11:0]    seg2_in_hdr_ftag,
  input  logic           seg2_in_hdr_ftag_valid,
  input  logic [7:0]     seg2_in_hdr_handle,
  input  logic           seg2_in_beat_valid,
  output logic           seg2_in_beat_ready,
  input  logic [255:0]   seg2_in_beat_data,
  input  logic           seg2_in_beat_last,
  input  logic           seg2_in_beat_cpl,
  output logic           seg2_out_hdr_valid,
  input  logic           seg2_out_hdr_ready,
  output logic [127:0]   seg2_out_hdr_data,
  output logic [11:0]    seg2_out_hdr_tag,
  output logic [11:0]    seg2_out_hdr_ftag,
  output logic           seg2_out_hdr_ftag_valid,
  output logic           seg2_out_beat_valid,
  input  logic           seg2_out_beat_ready,
  output logic [255:0]   seg2_out_beat_data,
  output logic           seg2_out_beat_last,
  input  logic           seg2_out_np_stop,
  input  logic           seg2_ack_valid,
  output logic           seg2_ack_ready,
  input  logic [11:0]    seg2_ack_tag,
  input  logic [11:0]    seg2_ack_ftag,
  input  logic           seg2_ack_ftag_valid,
  output logic           seg2_cpl_rel_valid,
  input  logic           seg2_cpl_rel_ready,
  output logic [7:0]     seg2_cpl_rel_handle,
  output logic           seg2_cpl_stop,
  output logic           seg2_np_stop,

  // Segment 3
  input  logic           seg3_in_hdr_valid,
  output logic           seg3_in_hdr_ready,
  input  logic [127:0]   seg3_in_hdr_data,
  input  logic [11:0]    seg3_in_hdr_ftag,
  input  logic           seg3_in_hdr_ftag_valid,
  input  logic [7:0]     seg3_in_hdr_handle,
  input  logic           seg3_in_beat_valid,
  output logic           seg3_in_beat_ready,
  input  logic [255:0]   seg3_in_beat_data,
  input  logic           seg3_in_beat_last,
  input  logic           seg3_in_beat_cpl,
  output logic           seg3_out_hdr_valid,
  input  logic           seg3_out_hdr_ready,
  output logic [127:0]   seg3_out_hdr_data,
  output logic [11:0]    seg3_out_hdr_tag,
  output logic [11:0]    seg3_out_hdr_ftag,
  output logic           seg3_out_hdr_ftag_valid,
  output logic           seg3_out_beat_valid,
  input  logic           seg3_out_beat_ready,
  output logic [255:0]   seg3_out_beat_data,
  output logic           seg3_out_beat_last,
  input  logic           seg3_out_np_stop,
  input  logic           seg3_ack_valid,
  output logic           seg3_ack_ready,
  input  logic [11:0]    seg3_ack_tag,
  input  logic [11:0]    seg3_ack_ftag,
  input  logic           seg3_ack_ftag_valid,
  output logic           seg3_cpl_rel_valid,
  input  logic           seg3_cpl_rel_ready,
  output logic [7:0]     seg3_cpl_rel_handle,
  output logic           seg3_cpl_stop,
  output logic           seg3_np_stop,

  // Die-to-die message port
  output logic           d2d_tx_valid,
  input  logic           d2d_tx_ready,
  output logic [63:0]    d2d_tx_data,
  input  logic           d2d_rx_valid,
  output logic           d2d_rx_ready,
  input  logic [63:0]    d2d_rx_data
);

  localparam int RELEASE_WINDOW_DEPTH = 8;

  // --------------------------------------------------------------------------
  // Clock roots and resets
  // --------------------------------------------------------------------------

  logic clk;
  logic clk_link;
  logic rst_n;
  logic rst_link_n;

  weft_clock_mux u_core_clock_mux (
    .clk_functional (clk_core),
    .clk_scan       (scan_clk),
    .test_mode      (test_mode),
    .clk            (clk)
  );

  weft_clock_mux u_d2d_clock_mux (
    .clk_functional (clk_d2d),
    .clk_scan       (scan_clk),
    .test_mode      (test_mode),
    .clk            (clk_link)
  );

  weft_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_core_n),
    .rst_n    (rst_n)
  );

  weft_reset_sync u_d2d_reset_sync (
    .clk      (clk_link),
    .rst_in_n (rst_d2d_n),
    .rst_n    (rst_link_n)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Segment port buses
  // --------------------------------------------------------------------------

  logic [3:0]        in_hdr_valid;
  logic [3:0]        in_hdr_ready;
  logic [3:0][127:0] in_hdr_data;
  logic [3:0][11:0]  in_hdr_ftag;
  logic [3:0]        in_hdr_ftag_valid;
  logic [3:0][7:0]   in_hdr_handle;
  logic [3:0]        in_beat_valid;
  logic [3:0]        in_beat_ready;
  logic [3:0][255:0] in_beat_data;
  logic [3:0]        in_beat_last;
  logic [3:0]        in_beat_cpl;
  logic [3:0]        out_hdr_valid;
  logic [3:0]        out_hdr_ready;
  logic [3:0][127:0] out_hdr_data;
  logic [3:0][11:0]  out_hdr_tag;
  logic [3:0][11:0]  out_hdr_ftag;
  logic [3:0]        out_hdr_ftag_valid;
  logic [3:0]        out_beat_valid;
  logic [3:0]        out_beat_ready;
  logic [3:0][255:0] out_beat_data;
  logic [3:0]        out_beat_last;
  logic [3:0]        out_np_stop;
  logic [3:0]        port_ack_valid;
  logic [3:0]        port_ack_ready;
  logic [3:0][11:0]  port_ack_tag;
  logic [3:0][11:0]  port_ack_ftag;
  logic [3:0]        port_ack_ftag_valid;
  logic [3:0]        cpl_rel_valid;
  logic [3:0]        cpl_rel_ready;
  logic [3:0][7:0]   cpl_rel_handle;
  logic [3:0]        cpl_stop;
  logic [3:0]        np_stop;

  // Segment 0
  assign in_hdr_valid[0]            = seg0_in_hdr_valid;
  assign seg0_in_hdr_ready          = in_hdr_ready[0];
  assign in_hdr_data[0]             = seg0_in_hdr_data;
  assign in_hdr_ftag[0]             = seg0_in_hdr_ftag;
  assign in_hdr_ftag_valid[0]       = seg0_in_hdr_ftag_valid;
  assign in_hdr_handle[0]           = seg0_in_hdr_handle;
  assign in_beat_valid[0]           = seg0_in_beat_valid;
  assign seg0_in_beat_ready         = in_beat_ready[0];
  assign in_beat_data[0]            = seg0_in_beat_data;
  assign in_beat_last[0]            = seg0_in_beat_last;
  assign in_beat_cpl[0]             = seg0_in_beat_cpl;
  assign seg0_out_hdr_valid         = out_hdr_valid[0];
  assign out_hdr_ready[0]           = seg0_out_hdr_ready;
  assign seg0_out_hdr_data          = out_hdr_data[0];
  assign seg0_out_hdr_tag           = out_hdr_tag[0];
  assign seg0_out_hdr_ftag          = out_hdr_ftag[0];
  assign seg0_out_hdr_ftag_valid    = out_hdr_ftag_valid[0];
  assign seg0_out_beat_valid        = out_beat_valid[0];
  assign out_beat_ready[0]          = seg0_out_beat_ready;
  assign seg0_out_beat_data         = out_beat_data[0];
  assign seg0_out_beat_last         = out_beat_last[0];
  assign out_np_stop[0]             = seg0_out_np_stop;
  assign port_ack_valid[0]          = seg0_ack_valid;
  assign seg0_ack_ready             = port_ack_ready[0];
  assign port_ack_tag[0]            = seg0_ack_tag;
  assign port_ack_ftag[0]           = seg0_ack_ftag;
  assign port_ack_ftag_valid[0]     = seg0_ack_ftag_valid;
  assign seg0_cpl_rel_valid         = cpl_rel_valid[0];
  assign cpl_rel_ready[0]           = seg0_cpl_rel_ready;
  assign seg0_cpl_rel_handle        = cpl_rel_handle[0];
  assign seg0_cpl_stop              = cpl_stop[0];
  assign seg0_np_stop               = np_stop[0];

  // Segment 1
  assign in_hdr_valid[1]            = seg1_in_hdr_valid;
  assign seg1_in_hdr_ready          = in_hdr_ready[1];
  assign in_hdr_data[1]             = seg1_in_hdr_data;
  assign in_hdr_ftag[1]             = seg1_in_hdr_ftag;
  assign in_hdr_ftag_valid[1]       = seg1_in_hdr_ftag_valid;
  assign in_hdr_handle[1]           = seg1_in_hdr_handle;
  assign in_beat_valid[1]           = seg1_in_beat_valid;
  assign seg1_in_beat_ready         = in_beat_ready[1];
  assign in_beat_data[1]            = seg1_in_beat_data;
  assign in_beat_last[1]            = seg1_in_beat_last;
  assign in_beat_cpl[1]             = seg1_in_beat_cpl;
  assign seg1_out_hdr_valid         = out_hdr_valid[1];
  assign out_hdr_ready[1]           = seg1_out_hdr_ready;
  assign seg1_out_hdr_data          = out_hdr_data[1];
  assign seg1_out_hdr_tag           = out_hdr_tag[1];
  assign seg1_out_hdr_ftag          = out_hdr_ftag[1];
  assign seg1_out_hdr_ftag_valid    = out_hdr_ftag_valid[1];
  assign seg1_out_beat_valid        = out_beat_valid[1];
  assign out_beat_ready[1]          = seg1_out_beat_ready;
  assign seg1_out_beat_data         = out_beat_data[1];
  assign seg1_out_beat_last         = out_beat_last[1];
  assign out_np_stop[1]             = seg1_out_np_stop;
  assign port_ack_valid[1]          = seg1_ack_valid;
  assign seg1_ack_ready             = port_ack_ready[1];
  assign port_ack_tag[1]            = seg1_ack_tag;
  assign port_ack_ftag[1]           = seg1_ack_ftag;
  assign port_ack_ftag_valid[1]     = seg1_ack_ftag_valid;
  assign seg1_cpl_rel_valid         = cpl_rel_valid[1];
  assign cpl_rel_ready[1]           = seg1_cpl_rel_ready;
  assign seg1_cpl_rel_handle        = cpl_rel_handle[1];
  assign seg1_cpl_stop              = cpl_stop[1];
  assign seg1_np_stop               = np_stop[1];

  // Segment 2
  assign in_hdr_valid[2]            = seg2_in_hdr_valid;
  assign seg2_in_hdr_ready          = in_hdr_ready[2];
  assign in_hdr_data[2]             = seg2_in_hdr_data;
  assign in_hdr_ftag[2]             = seg2_in_hdr_ftag;
  assign in_hdr_ftag_valid[2]       = seg2_in_hdr_ftag_valid;
  assign in_hdr_handle[2]           = seg2_in_hdr_handle;
  assign in_beat_valid[2]           = seg2_in_beat_valid;
  assign seg2_in_beat_ready         = in_beat_ready[2];
  assign in_beat_data[2]            = seg2_in_beat_data;
  assign in_beat_last[2]            = seg2_in_beat_last;
  assign in_beat_cpl[2]             = seg2_in_beat_cpl;
  assign seg2_out_hdr_valid         = out_hdr_valid[2];
  assign out_hdr_ready[2]           = seg2_out_hdr_ready;
  assign seg2_out_hdr_data          = out_hdr_data[2];
  assign seg2_out_hdr_tag           = out_hdr_tag[2];
  assign seg2_out_hdr_ftag          = out_hdr_ftag[2];
  assign seg2_out_hdr_ftag_valid    = out_hdr_ftag_valid[2];
  assign seg2_out_beat_valid        = out_beat_valid[2];
  assign out_beat_ready[2]          = seg2_out_beat_ready;
  assign seg2_out_beat_data         = out_beat_data[2];
  assign seg2_out_beat_last         = out_beat_last[2];
  assign out_np_stop[2]             = seg2_out_np_stop;
  assign port_ack_valid[2]          = seg2_ack_valid;
  assign seg2_ack_ready             = port_ack_ready[2];
  assign port_ack_tag[2]            = seg2_ack_tag;
  assign port_ack_ftag[2]           = seg2_ack_ftag;
  assign port_ack_ftag_valid[2]     = seg2_ack_ftag_valid;
  assign seg2_cpl_rel_valid         = cpl_rel_valid[2];
  assign cpl_rel_ready[2]           = seg2_cpl_rel_ready;
  assign seg2_cpl_rel_handle        = cpl_rel_handle[2];
  assign seg2_cpl_stop              = cpl_stop[2];
  assign seg2_np_stop               = np_stop[2];

  // Segment 3
  assign in_hdr_valid[3]            = seg3_in_hdr_valid;
  assign seg3_in_hdr_ready          = in_hdr_ready[3];
  assign in_hdr_data[3]             = seg3_in_hdr_data;
  assign in_hdr_ftag[3]             = seg3_in_hdr_ftag;
  assign in_hdr_ftag_valid[3]       = seg3_in_hdr_ftag_valid;
  assign in_hdr_handle[3]           = seg3_in_hdr_handle;
  assign in_beat_valid[3]           = seg3_in_beat_valid;
  assign seg3_in_beat_ready         = in_beat_ready[3];
  assign in_beat_data[3]            = seg3_in_beat_data;
  assign in_beat_last[3]            = seg3_in_beat_last;
  assign in_beat_cpl[3]             = seg3_in_beat_cpl;
  assign seg3_out_hdr_valid         = out_hdr_valid[3];
  assign out_hdr_ready[3]           = seg3_out_hdr_ready;
  assign seg3_out_hdr_data          = out_hdr_data[3];
  assign seg3_out_hdr_tag           = out_hdr_tag[3];
  assign seg3_out_hdr_ftag          = out_hdr_ftag[3];
  assign seg3_out_hdr_ftag_valid    = out_hdr_ftag_valid[3];
  assign seg3_out_beat_valid        = out_beat_valid[3];
  assign out_beat_ready[3]          = seg3_out_beat_ready;
  assign seg3_out_beat_data         = out_beat_data[3];
  assign seg3_out_beat_last         = out_beat_last[3];
  assign out_np_stop[3]             = seg3_out_np_stop;
  assign port_ack_valid[3]          = seg3_ack_valid;
  assign seg3_ack_ready             = port_ack_ready[3];
  assign port_ack_tag[3]            = seg3_ack_tag;
  assign port_ack_ftag[3]           = seg3_ack_ftag;
  assign port_ack_ftag_valid[3]     = seg3_ack_ftag_valid;
  assign seg3_cpl_rel_valid         = cpl_rel_valid[3];
  assign cpl_rel_ready[3]           = seg3_cpl_rel_ready;
  assign seg3_cpl_rel_handle        = cpl_rel_handle[3];
  assign seg3_cpl_stop              = cpl_stop[3];
  assign seg3_np_stop               = np_stop[3];

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------

  // Ingress to the ordering core
  logic [3:0]        ack_hold;
  logic [3:0]        write_tagged;
  logic [3:0]        tag_hold;
  logic [3:0]        vector_request;
  logic [3:0]        inc_valid;
  logic [3:0][1:0]   inc_dest;
  logic [3:0][6:0]   inc_epoch;

  // Ingress to the switch
  logic [3:0]        push_valid;
  logic [3:0]        push_read;
  logic [3:0][124:0] push_hdr;
  logic [3:0][11:0]  push_tag;
  logic [3:0][11:0]  push_ftag;
  logic [3:0]        push_ftag_valid;
  logic [3:0]        push_unrouted;
  logic [3:0][1:0]   push_egress;
  logic [3:0][2:0]   posted_count;
  logic [3:0][2:0]   read_count;
  logic [3:0]        beat_valid;
  logic [3:0][255:0] beat_data;
  logic [3:0]        beat_last;
  logic [3:0]        beat_cpl;
  logic [3:0]        beat_write;
  logic [3:0]        beat_pop;
  logic [3:0]        unrouted_pop;
  logic [3:0][11:0]  unrouted_ftag;
  logic [3:0]        unrouted_room;

  // Ingress to the hold queues
  logic [3:0]        hq_push_b_valid;
  logic [3:0][63:0]  hq_push_b_data;
  logic [3:0]        hq_push_valid;
  logic [3:0][15:0]  hq_push_rid;
  logic [3:0][7:0]   hq_push_tag;
  logic [3:0][1:0]   hq_push_egress;
  logic [3:0][7:0]   hq_push_handle;
  logic [3:0]        hq_push_has_data;
  logic [3:0][6:0]   hq_used;

  // Hold queues to the switch
  logic [3:0]        rel_valid;
  logic [3:0]        rel_has_data;
  logic [3:0][15:0]  rel_rid;
  logic [3:0][7:0]   rel_tag;
  logic [3:0][1:0]   rel_egress;
  logic [3:0][63:0]  rel_half_b;
  logic [3:0]        cpl_credit;
  logic [3:0]        egress_free;
  logic [3:0][6:0]   occupancy;
  logic [3:0]        head_valid;
  logic [3:0][27:0]  head_vector;

  // Configuration
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_write;
  logic [3:0][9:0]   cfg_index;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0][15:0]  cfg_rid;
  logic [3:0][7:0]   cfg_tag;
  logic              cfg_busy;
  logic              cfg_rsp_valid;
  logic [127:0]      cfg_rsp_hdr;
  logic              cfg_rsp_taken;
  logic [3:0]        dropped;
  logic [3:0]        dropped_unrouted;
  logic [1:0]        die_link;
  logic [5:0]        stop_level;
  logic [127:0]      mem_base;
  logic [127:0]      mem_limit;
  logic [63:0]       bus_range;

  // Ordering core
  logic [27:0]       vector;
  logic [27:0]       current;
  logic [27:0]       oldest;
  logic [27:0]       tracker_oldest;
  logic              generation;
  logic [3:0]        advance;
  logic              link_flip;
  logic [3:0]        close_ready;
  logic [3:0]        force_close;
  logic              wrap_stop;
  logic              link_reset;
  logic [3:0][3:0]   tracker_ack_hold;
  logic [3:0]        tracker_remote_hold;
  logic [3:0][127:0] zero_flags;
  logic [3:0]        err_underflow;
  logic [3:0]        err_stale_ack;
  logic              tx_hold;
  logic [3:0]        return_valid;
  logic [3:0][11:0]  return_ftag;
  logic              remote_valid;
  logic [3:0]        remote_slot_valid;
  logic [3:0][11:0]  remote_slot_tag;
  logic              remote_hold;

  // Acknowledgement hold per port: any tracker queue or the message FIFO
  always_comb begin
    ack_hold = {4{tx_hold}};
    for (int t = 0; t < 4; t++) begin
      ack_hold = ack_hold | tracker_ack_hold[t];
    end
  end

  assign remote_hold = |tracker_remote_hold;

  // --------------------------------------------------------------------------
  // Link-reset handshake
  // --------------------------------------------------------------------------
  logic              link_quiet;
  logic [3:0]        hold_headers;
  logic [3:0]        hold_own_writes;
  logic [3:0]        foreign_presented;
  logic [3:0]        sibling_tagged;
  logic [3:0]        foreign_tagged;
  logic [3:0]        sibling_sent;
  logic              quiet_end;

  // The die-link port stays open for the sibling's headers, and holds the
  // posted writes of its own devices.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hold_headers[s]    = link_quiet && (die_link != 2'(s));
      hold_own_writes[s] = link_quiet && (die_link == 2'(s));
      sibling_tagged[s] = push_valid[s] && !push_read[s] && !push_unrouted[s] && (push_tag[s][11:10] == push_tag[s][9:8]);
      foreign_tagged[s] = push_valid[s] && push_ftag_valid[s];
    end
  end

  // A write for the sibling is known by its tag, whatever egress DIE_LINK
  // named when it was routed.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      sibling_sent[t] = out_hdr_valid[t] && out_hdr_ready[t] && (out_hdr_data[t][127:125] == weft_pkg::KIND_MWR)
                     && (out_hdr_tag[t][11:10] == out_hdr_tag[t][9:8]);
    end
  end

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  ingress #(
    .SEGMENT (0)
  ) u_ingress0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .hold_headers       (hold_headers[0]),
    .hold_own_writes    (hold_own_writes[0]),
    .foreign_presented  (foreign_presented[0]),
    .in_hdr_valid       (in_hdr_valid[0]),
    .in_hdr_ready       (in_hdr_ready[0]),
    .in_hdr_data        (in_hdr_data[0]),
    .in_hdr_ftag        (in_hdr_ftag[0]),
    .in_hdr_ftag_valid  (in_hdr_ftag_valid[0]),
    .in_hdr_handle      (in_hdr_handle[0]),
    .in_beat_valid      (in_beat_valid[0]),
    .in_beat_ready      (in_beat_ready[0]),
    .in_beat_data       (in_beat_data[0]),
    .in_beat_last       (in_beat_last[0]),
    .in_beat_cpl        (in_beat_cpl[0]),
    .ack_in_valid       (port_ack_valid[0]),
    .ack_in_ready       (port_ack_ready[0]),
    .ack_in_ftag        (port_ack_ftag[0]),
    .ack_in_ftag_valid  (port_ack_ftag_valid[0]),
    .ack_hold           (ack_hold[0]),
    .message_hold       (tx_hold),
    .return_valid       (return_valid[0]),
    .return_ftag        (return_ftag[0]),
    .die_link           (die_link),
    .mem_base           (mem_base),
    .mem_limit          (mem_limit),
    .bus_range          (bus_range),
    .current_epoch      (current[6:0]),
    .generation         (generation),
    .tag_hold           (tag_hold[0]),
    .write_tagged       (write_tagged[0]),
    .vector_request     (vector_request[0]),
    .inc_valid          (inc_valid[0]),
    .inc_dest           (inc_dest[0]),
    .inc_epoch          (inc_epoch[0]),
    .sw_push_valid      (push_valid[0]),
    .sw_push_read       (push_read[0]),
    .sw_push_hdr        (push_hdr[0]),
    .sw_push_tag        (push_tag[0]),
    .sw_push_ftag       (push_ftag[0]),
    .sw_push_ftag_valid (push_ftag_valid[0]),
    .sw_push_unrouted   (push_unrouted[0]),
    .sw_push_egress     (push_egress[0]),
    .sw_unrouted_pop    (unrouted_pop[0]),
    .sw_unrouted_ftag   (unrouted_ftag[0]),
    .sw_unrouted_room   (unrouted_room[0]),
    .sw_posted_count    (posted_count[0]),
    .sw_read_count      (read_count[0]),
    .np_stop            (np_stop[0]),
    .sw_beat_valid      (beat_valid[0]),
    .sw_beat_data       (beat_data[0]),
    .sw_beat_last       (beat_last[0]),
    .sw_beat_cpl        (beat_cpl[0]),
    .sw_beat_write      (beat_write[0]),
    .sw_beat_pop        (beat_pop[0]),
    .hq_push_b_valid    (hq_push_b_valid[0]),
    .hq_push_b_data     (hq_push_b_data[0]),
    .hq_push_valid      (hq_push_valid[0]),
    .hq_push_rid        (hq_push_rid[0]),
    .hq_push_tag        (hq_push_tag[0]),
    .hq_push_egress     (hq_push_egress[0]),
    .hq_push_handle     (hq_push_handle[0]),
    .hq_push_has_data   (hq_push_has_data[0]),
    .hq_used            (hq_used[0]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (cfg_write[0]),
    .cfg_index          (cfg_index[0]),
    .cfg_wdata          (cfg_wdata[0]),
    .cfg_rid            (cfg_rid[0]),
    .cfg_tag            (cfg_tag[0]),
    .cfg_busy           (cfg_busy),
    .drop               (dropped[0]),
    .drop_unrouted      (dropped_unrouted[0])
  );

  ingress #(
    .SEGMENT (1)
  ) u_ingress1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .hold_headers       (hold_headers[1]),
    .hold_own_writes    (hold_own_writes[1]),
    .foreign_presented  (foreign_presented[1]),
    .in_hdr_valid       (in_hdr_valid[1]),
    .in_hdr_ready       (in_hdr_ready[1]),
    .in_hdr_data        (in_hdr_data[1]),
    .in_hdr_ftag        (in_hdr_ftag[1]),
    .in_hdr_ftag_valid  (in_hdr_ftag_valid[1]),
    .in_hdr_handle      (in_hdr_handle[1]),
    .in_beat_valid      (in_beat_valid[1]),
    .in_beat_ready      (in_beat_ready[1]),
    .in_beat_data       (in_beat_data[1]),
    .in_beat_last       (in_beat_last[1]),
    .in_beat_cpl        (in_beat_cpl[1]),
    .ack_in_valid       (port_ack_valid[1]),
    .ack_in_ready       (port_ack_ready[1]),
    .ack_in_ftag        (port_ack_ftag[1]),
    .ack_in_ftag_valid  (port_ack_ftag_valid[1]),
    .ack_hold           (ack_hold[1]),
    .message_hold       (tx_hold),
    .return_valid       (return_valid[1]),
    .return_ftag        (return_ftag[1]),
    .die_link           (die_link),
    .mem_base           (mem_base),
    .mem_limit          (mem_limit),
    .bus_range          (bus_range),
    .current_epoch      (current[13:7]),
    .generation         (generation),
    .tag_hold           (tag_hold[1]),
    .write_tagged       (write_tagged[1]),
    .vector_request     (vector_request[1]),
    .inc_valid          (inc_valid[1]),
    .inc_dest           (inc_dest[1]),
    .inc_epoch          (inc_epoch[1]),
    .sw_push_valid      (push_valid[1]),
    .sw_push_read       (push_read[1]),
    .sw_push_hdr        (push_hdr[1]),
    .sw_push_tag        (push_tag[1]),
    .sw_push_ftag       (push_ftag[1]),
    .sw_push_ftag_valid (push_ftag_valid[1]),
    .sw_push_unrouted   (push_unrouted[1]),
    .sw_push_egress     (push_egress[1]),
    .sw_unrouted_pop    (unrouted_pop[1]),
    .sw_unrouted_ftag   (unrouted_ftag[1]),
    .sw_unrouted_room   (unrouted_room[1]),
    .sw_posted_count    (posted_count[1]),
    .sw_read_count      (read_count[1]),
    .np_stop            (np_stop[1]),
    .sw_beat_valid      (beat_valid[1]),
    .sw_beat_data       (beat_data[1]),
    .sw_beat_last       (beat_last[1]),
    .sw_beat_cpl        (beat_cpl[1]),
    .sw_beat_write      (beat_write[1]),
    .sw_beat_pop        (beat_pop[1]),
    .hq_push_b_valid    (hq_push_b_valid[1]),
    .hq_push_b_data     (hq_push_b_data[1]),
    .hq_push_valid      (hq_push_valid[1]),
    .hq_push_rid        (hq_push_rid[1]),
    .hq_push_tag        (hq_push_tag[1]),
    .hq_push_egress     (hq_push_egress[1]),
    .hq_push_handle     (hq_push_handle[1]),
    .hq_push_has_data   (hq_push_has_data[1]),
    .hq_used            (hq_used[1]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_write          (cfg_write[1]),
    .cfg_index          (cfg_index[1]),
    .cfg_wdata          (cfg_wdata[1]),
    .cfg_rid            (cfg_rid[1]),
    .cfg_tag            (cfg_tag[1]),
    .cfg_busy           (1'b0),
    .drop               (dropped[1]),
    .drop_unrouted      (dropped_unrouted[1])
  );

  ingress #(
    .SEGMENT (2)
  ) u_ingress2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .hold_headers       (hold_headers[2]),
    .hold_own_writes    (hold_own_writes[2]),
    .foreign_presented  (foreign_presented[2]),
    .in_hdr_valid       (in_hdr_valid[2]),
    .in_hdr_ready       (in_hdr_ready[2]),
    .in_hdr_data        (in_hdr_data[2]),
    .in_hdr_ftag        (in_hdr_ftag[2]),
    .in_hdr_ftag_valid  (in_hdr_ftag_valid[2]),
    .in_hdr_handle      (in_hdr_handle[2]),
    .in_beat_valid      (in_beat_valid[2]),
    .in_beat_ready      (in_beat_ready[2]),
    .in_beat_data       (in_beat_data[2]),
    .in_beat_last       (in_beat_last[2]),
    .in_beat_cpl        (in_beat_cpl[2]),
    .ack_in_valid       (port_ack_valid[2]),
    .ack_in_ready       (port_ack_ready[2]),
    .ack_in_ftag        (port_ack_ftag[2]),
    .ack_in_ftag_valid  (port_ack_ftag_valid[2]),
    .ack_hold           (ack_hold[2]),
    .message_hold       (tx_hold),
    .return_valid       (return_valid[2]),
    .return_ftag        (return_ftag[2]),
    .die_link           (die_link),
    .mem_base           (mem_base),
    .mem_limit          (mem_limit),
    .bus_range          (bus_range),
    .current_epoch      (current[20:14]),
    .generation         (generation),
    .tag_hold           (tag_hold[2]),
    .write_tagged       (write_tagged[2]),
    .vector_request     (vector_request[2]),
    .inc_valid          (inc_valid[2]),
    .inc_dest           (inc_dest[2]),
    .inc_epoch          (inc_epoch[2]),
    .sw_push_valid      (push_valid[2]),
    .sw_push_read       (push_read[2]),
    .sw_push_hdr        (push_hdr[2]),
    .sw_push_tag        (push_tag[2]),
    .sw_push_ftag       (push_ftag[2]),
    .sw_push_ftag_valid (push_ftag_valid[2]),
    .sw_push_unrouted   (push_unrouted[2]),
    .sw_push_egress     (push_egress[2]),
    .sw_unrouted_pop    (unrouted_pop[2]),
    .sw_unrouted_ftag   (unrouted_ftag[2]),
    .sw_unrouted_room   (unrouted_room[2]),
    .sw_posted_count    (posted_count[2]),
    .sw_read_count      (read_count[2]),
    .np_stop            (np_stop[2]),
    .sw_beat_valid      (beat_valid[2]),
    .sw_beat_data       (beat_data[2]),
    .sw_beat_last       (beat_last[2]),
    .sw_beat_cpl        (beat_cpl[2]),
    .sw_beat_write      (beat_write[2]),
    .sw_beat_pop        (beat_pop[2]),
    .hq_push_b_valid    (hq_push_b_valid[2]),
    .hq_push_b_data     (hq_push_b_data[2]),
    .hq_push_valid      (hq_push_valid[2]),
    .hq_push_rid        (hq_push_rid[2]),
    .hq_push_tag        (hq_push_tag[2]),
    .hq_push_egress     (hq_push_egress[2]),
    .hq_push_handle     (hq_push_handle[2]),
    .hq_push_has_data   (hq_push_has_data[2]),
    .hq_used            (hq_used[2]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_write          (cfg_write[2]),
    .cfg_index          (cfg_index[2]),
    .cfg_wdata          (cfg_wdata[2]),
    .cfg_rid            (cfg_rid[2]),
    .cfg_tag            (cfg_tag[2]),
    .cfg_busy           (1'b0),
    .drop               (dropped[2]),
    .drop_unrouted      (dropped_unrouted[2])
  );

  ingress #(
    .SEGMENT (3)
  ) u_ingress3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .hold_headers       (hold_headers[3]),
    .hold_own_writes    (hold_own_writes[3]),
    .foreign_presented  (foreign_presented[3]),
    .in_hdr_valid       (in_hdr_valid[3]),
    .in_hdr_ready       (in_hdr_ready[3]),
    .in_hdr_data        (in_hdr_data[3]),
    .in_hdr_ftag        (in_hdr_ftag[3]),
    .in_hdr_ftag_valid  (in_hdr_ftag_valid[3]),
    .in_hdr_handle      (in_hdr_handle[3]),
    .in_beat_valid      (in_beat_valid[3]),
    .in_beat_ready      (in_beat_ready[3]),
    .in_beat_data       (in_beat_data[3]),
    .in_beat_last       (in_beat_last[3]),
    .in_beat_cpl        (in_beat_cpl[3]),
    .ack_in_valid       (port_ack_valid[3]),
    .ack_in_ready       (port_ack_ready[3]),
    .ack_in_ftag        (port_ack_ftag[3]),
    .ack_in_ftag_valid  (port_ack_ftag_valid[3]),
    .ack_hold           (ack_hold[3]),
    .message_hold       (tx_hold),
    .return_valid       (return_valid[3]),
    .return_ftag        (return_ftag[3]),
    .die_link           (die_link),
    .mem_base           (mem_base),
    .mem_limit          (mem_limit),
    .bus_range          (bus_range),
    .current_epoch      (current[27:21]),
    .generation         (generation),
    .tag_hold           (tag_hold[3]),
    .write_tagged       (write_tagged[3]),
    .vector_request     (vector_request[3]),
    .inc_valid          (inc_valid[3]),
    .inc_dest           (inc_dest[3]),
    .inc_epoch          (inc_epoch[3]),
    .sw_push_valid      (push_valid[3]),
    .sw_push_read       (push_read[3]),
    .sw_push_hdr        (push_hdr[3]),
    .sw_push_tag        (push_tag[3]),
    .sw_push_ftag       (push_ftag[3]),
    .sw_push_ftag_valid (push_ftag_valid[3]),
    .sw_push_unrouted   (push_unrouted[3]),
    .sw_push_egress     (push_egress[3]),
    .sw_unrouted_pop    (unrouted_pop[3]),
    .sw_unrouted_ftag   (unrouted_ftag[3]),
    .sw_unrouted_room   (unrouted_room[3]),
    .sw_posted_count    (posted_count[3]),
    .sw_read_count      (read_count[3]),
    .np_stop            (np_stop[3]),
    .sw_beat_valid      (beat_valid[3]),
    .sw_beat_data       (beat_data[3]),
    .sw_beat_last       (beat_last[3]),
    .sw_beat_cpl        (beat_cpl[3]),
    .sw_beat_write      (beat_write[3]),
    .sw_beat_pop        (beat_pop[3]),
    .hq_push_b_valid    (hq_push_b_valid[3]),
    .hq_push_b_data     (hq_push_b_data[3]),
    .hq_push_valid      (hq_push_valid[3]),
    .hq_push_rid        (hq_push_rid[3]),
    .hq_push_tag        (hq_push_tag[3]),
    .hq_push_egress     (hq_push_egress[3]),
    .hq_push_handle     (hq_push_handle[3]),
    .hq_push_has_data   (hq_push_has_data[3]),
    .hq_used            (hq_used[3]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_write          (cfg_write[3]),
    .cfg_index          (cfg_index[3]),
    .cfg_wdata          (cfg_wdata[3]),
    .cfg_rid            (cfg_rid[3]),
    .cfg_tag            (cfg_tag[3]),
    .cfg_busy           (1'b0),
    .drop               (dropped[3]),
    .drop_unrouted      (dropped_unrouted[3])
  );

  // --------------------------------------------------------------------------
  // Switch
  // --------------------------------------------------------------------------

  switch u_switch (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .push_valid         (push_valid),
    .push_read          (push_read),
    .push_hdr           (push_hdr),
    .push_tag           (push_tag),
    .push_ftag          (push_ftag),
    .push_ftag_valid    (push_ftag_valid),
    .push_unrouted      (push_unrouted),
    .push_egress        (push_egress),
    .posted_count       (posted_count),
    .read_count         (read_count),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_cpl           (beat_cpl),
    .beat_write         (beat_write),
    .beat_pop           (beat_pop),
    .unrouted_room      (unrouted_room),
    .unrouted_pop       (unrouted_pop),
    .unrouted_ftag      (unrouted_ftag),
    .rel_valid          (rel_valid),
    .rel_has_data       (rel_has_data),
    .rel_rid            (rel_rid),
    .rel_tag            (rel_tag),
    .rel_egress         (rel_egress),
    .rel_half_b         (rel_half_b),
    .cpl_credit         (cpl_credit),
    .egress_free        (egress_free),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_hdr        (cfg_rsp_hdr),
    .cfg_rsp_taken      (cfg_rsp_taken),
    .out_hdr_valid      (out_hdr_valid),
    .out_hdr_ready      (out_hdr_ready),
    .out_hdr_data       (out_hdr_data),
    .out_hdr_tag        (out_hdr_tag),
    .out_hdr_ftag       (out_hdr_ftag),
    .out_hdr_ftag_valid (out_hdr_ftag_valid),
    .out_beat_valid     (out_beat_valid),
    .out_beat_ready     (out_beat_ready),
    .out_beat_data      (out_beat_data),
    .out_beat_last      (out_beat_last),
    .out_np_stop        (out_np_stop)
  );

  // --------------------------------------------------------------------------
  // Hold queues
  // --------------------------------------------------------------------------

  hold_queue #(
    .RELEASE_WINDOW_DEPTH (RELEASE_WINDOW_DEPTH)
  ) u_hold_queue0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .push_b_valid   (hq_push_b_valid[0]),
    .push_b_data    (hq_push_b_data[0]),
    .push_valid     (hq_push_valid[0]),
    .push_vector    (vector),
    .push_rid       (hq_push_rid[0]),
    .push_tag       (hq_push_tag[0]),
    .push_egress    (hq_push_egress[0]),
    .push_handle    (hq_push_handle[0]),
    .push_has_data  (hq_push_has_data[0]),
    .used           (hq_used[0]),
    .oldest         (oldest),
    .current        (current),
    .egress_free    (egress_free),
    .cpl_credit     (cpl_credit[0]),
    .rel_valid      (rel_valid[0]),
    .rel_has_data   (rel_has_data[0]),
    .rel_rid        (rel_rid[0]),
    .rel_tag        (rel_tag[0]),
    .rel_egress     (rel_egress[0]),
    .rel_half_b     (rel_half_b[0]),
    .cpl_rel_valid  (cpl_rel_valid[0]),
    .cpl_rel_ready  (cpl_rel_ready[0]),
    .cpl_rel_handle (cpl_rel_handle[0]),
    .cpl_stop       (cpl_stop[0]),
    .stop_level     (stop_level),
    .wrap_stop      (wrap_stop),
    .occupancy      (occupancy[0]),
    .head_valid     (head_valid[0]),
    .head_vector    (head_vector[0])
  );

  hold_queue #(
    .RELEASE_WINDOW_DEPTH (RELEASE_WINDOW_DEPTH)
  ) u_hold_queue1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .push_b_valid   (hq_push_b_valid[1]),
    .push_b_data    (hq_push_b_data[1]),
    .push_valid     (hq_push_valid[1]),
    .push_vector    (vector),
    .push_rid       (hq_push_rid[1]),
    .push_tag       (hq_push_tag[1]),
    .push_egress    (hq_push_egress[1]),
    .push_handle    (hq_push_handle[1]),
    .push_has_data  (hq_push_has_data[1]),
    .used           (hq_used[1]),
    .oldest         (oldest),
    .current        (current),
    .egress_free    (egress_free),
    .cpl_credit     (cpl_credit[1]),
    .rel_valid      (rel_valid[1]),
    .rel_has_data   (rel_has_data[1]),
    .rel_rid        (rel_rid[1]),
    .rel_tag        (rel_tag[1]),
    .rel_egress     (rel_egress[1]),
    .rel_half_b     (rel_half_b[1]),
    .cpl_rel_valid  (cpl_rel_valid[1]),
    .cpl_rel_ready  (cpl_rel_ready[1]),
    .cpl_rel_handle (cpl_rel_handle[1]),
    .cpl_stop       (cpl_stop[1]),
    .stop_level     (stop_level),
    .wrap_stop      (wrap_stop),
    .occupancy      (occupancy[1]),
    .head_valid     (head_valid[1]),
    .head_vector    (head_vector[1])
  );

  hold_queue #(
    .RELEASE_WINDOW_DEPTH (RELEASE_WINDOW_DEPTH)
  ) u_hold_queue2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .push_b_valid   (hq_push_b_valid[2]),
    .push_b_data    (hq_push_b_data[2]),
    .push_valid     (hq_push_valid[2]),
    .push_vector    (vector),
    .push_rid       (hq_push_rid[2]),
    .push_tag       (hq_push_tag[2]),
    .push_egress    (hq_push_egress[2]),
    .push_handle    (hq_push_handle[2]),
    .push_has_data  (hq_push_has_data[2]),
    .used           (hq_used[2]),
    .oldest         (oldest),
    .current        (current),
    .egress_free    (egress_free),
    .cpl_credit     (cpl_credit[2]),
    .rel_valid      (rel_valid[2]),
    .rel_has_data   (rel_has_data[2]),
    .rel_rid        (rel_rid[2]),
    .rel_tag        (rel_tag[2]),
    .rel_egress     (rel_egress[2]),
    .rel_half_b     (rel_half_b[2]),
    .cpl_rel_valid  (cpl_rel_valid[2]),
    .cpl_rel_ready  (cpl_rel_ready[2]),
    .cpl_rel_handle (cpl_rel_handle[2]),
    .cpl_stop       (cpl_stop[2]),
    .stop_level     (stop_level),
    .wrap_stop      (wrap_stop),
    .occupancy      (occupancy[2]),
    .head_valid     (head_valid[2]),
    .head_vector    (head_vector[2])
  );

  hold_queue #(
    .RELEASE_WINDOW_DEPTH (RELEASE_WINDOW_DEPTH)
  ) u_hold_queue3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .push_b_valid   (hq_push_b_valid[3]),
    .push_b_data    (hq_push_b_data[3]),
    .push_valid     (hq_push_valid[3]),
    .push_vector    (vector),
    .push_rid       (hq_push_rid[3]),
    .push_tag       (hq_push_tag[3]),
    .push_egress    (hq_push_egress[3]),
    .push_handle    (hq_push_handle[3]),
    .push_has_data  (hq_push_has_data[3]),
    .used           (hq_used[3]),
    .oldest         (oldest),
    .current        (current),
    .egress_free    (egress_free),
    .cpl_credit     (cpl_credit[3]),
    .rel_valid      (rel_valid[3]),
    .rel_has_data   (rel_has_data[3]),
    .rel_rid        (rel_rid[3]),
    .rel_tag        (rel_tag[3]),
    .rel_egress     (rel_egress[3]),
    .rel_half_b     (rel_half_b[3]),
    .cpl_rel_valid  (cpl_rel_valid[3]),
    .cpl_rel_ready  (cpl_rel_ready[3]),
    .cpl_rel_handle (cpl_rel_handle[3]),
    .cpl_stop       (cpl_stop[3]),
    .stop_level     (stop_level),
    .wrap_stop      (wrap_stop),
    .occupancy      (occupancy[3]),
    .head_valid     (head_valid[3]),
    .head_vector    (head_vector[3])
  );

  // --------------------------------------------------------------------------
  // Trackers and retire
  // --------------------------------------------------------------------------

  tracker #(
    .SEGMENT (0)
  ) u_tracker0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ack_in_valid      (port_ack_valid),
    .ack_in_ready      (port_ack_ready),
    .ack_in_tag        (port_ack_tag),
    .ack_hold          (tracker_ack_hold[0]),
    .remote_valid      (remote_valid),
    .remote_slot_valid (remote_slot_valid),
    .remote_slot_tag   (remote_slot_tag),
    .remote_hold       (tracker_remote_hold[0]),
    .inc_valid         (inc_valid[0]),
    .inc_dest          (inc_dest[0]),
    .inc_epoch         (inc_epoch[0]),
    .current_epoch     (current[6:0]),
    .advance           (advance[0]),
    .link_flip         (link_flip),
    .sibling_clear     (quiet_end),
    .oldest            (tracker_oldest[6:0]),
    .close_ready       (close_ready[0]),
    .force_close       (force_close[0]),
    .zero_flags        (zero_flags[0]),
    .err_underflow     (err_underflow[0])
  );

  tracker #(
    .SEGMENT (1)
  ) u_tracker1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ack_in_valid      (port_ack_valid),
    .ack_in_ready      (port_ack_ready),
    .ack_in_tag        (port_ack_tag),
    .ack_hold          (tracker_ack_hold[1]),
    .remote_valid      (remote_valid),
    .remote_slot_valid (remote_slot_valid),
    .remote_slot_tag   (remote_slot_tag),
    .remote_hold       (tracker_remote_hold[1]),
    .inc_valid         (inc_valid[1]),
    .inc_dest          (inc_dest[1]),
    .inc_epoch         (inc_epoch[1]),
    .current_epoch     (current[13:7]),
    .advance           (advance[1]),
    .link_flip         (link_flip),
    .sibling_clear     (quiet_end),
    .oldest            (tracker_oldest[13:7]),
    .close_ready       (close_ready[1]),
    .force_close       (force_close[1]),
    .zero_flags        (zero_flags[1]),
    .err_underflow     (err_underflow[1])
  );

  tracker #(
    .SEGMENT (2)
  ) u_tracker2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ack_in_valid      (port_ack_valid),
    .ack_in_ready      (port_ack_ready),
    .ack_in_tag        (port_ack_tag),
    .ack_hold          (tracker_ack_hold[2]),
    .remote_valid      (remote_valid),
    .remote_slot_valid (remote_slot_valid),
    .remote_slot_tag   (remote_slot_tag),
    .remote_hold       (tracker_remote_hold[2]),
    .inc_valid         (inc_valid[2]),
    .inc_dest          (inc_dest[2]),
    .inc_epoch         (inc_epoch[2]),
    .current_epoch     (current[20:14]),
    .advance           (advance[2]),
    .link_flip         (link_flip),
    .sibling_clear     (quiet_end),
    .oldest            (tracker_oldest[20:14]),
    .close_ready       (close_ready[2]),
    .force_close       (force_close[2]),
    .zero_flags        (zero_flags[2]),
    .err_underflow     (err_underflow[2])
  );

  tracker #(
    .SEGMENT (3)
  ) u_tracker3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ack_in_valid      (port_ack_valid),
    .ack_in_ready      (port_ack_ready),
    .ack_in_tag        (port_ack_tag),
    .ack_hold          (tracker_ack_hold[3]),
    .remote_valid      (remote_valid),
    .remote_slot_valid (remote_slot_valid),
    .remote_slot_tag   (remote_slot_tag),
    .remote_hold       (tracker_remote_hold[3]),
    .inc_valid         (inc_valid[3]),
    .inc_dest          (inc_dest[3]),
    .inc_epoch         (inc_epoch[3]),
    .current_epoch     (current[27:21]),
    .advance           (advance[3]),
    .link_flip         (link_flip),
    .sibling_clear     (quiet_end),
    .oldest            (tracker_oldest[27:21]),
    .close_ready       (close_ready[3]),
    .force_close       (force_close[3]),
    .zero_flags        (zero_flags[3]),
    .err_underflow     (err_underflow[3])
  );

  retire u_retire0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .zero_flags     (zero_flags[0]),
    .current_epoch  (current[6:0]),
    .oldest         (oldest[6:0]),
    .tracker_oldest (tracker_oldest[6:0])
  );

  retire u_retire1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .zero_flags     (zero_flags[1]),
    .current_epoch  (current[13:7]),
    .oldest         (oldest[13:7]),
    .tracker_oldest (tracker_oldest[13:7])
  );

  retire u_retire2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .zero_flags     (zero_flags[2]),
    .current_epoch  (current[20:14]),
    .oldest         (oldest[20:14]),
    .tracker_oldest (tracker_oldest[20:14])
  );

  retire u_retire3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .zero_flags     (zero_flags[3]),
    .current_epoch  (current[27:21]),
    .oldest         (oldest[27:21]),
    .tracker_oldest (tracker_oldest[27:21])
  );

  // --------------------------------------------------------------------------
  // Epoch control
  // --------------------------------------------------------------------------

  epoch_ctrl u_epoch_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_tagged   (write_tagged),
    .vector_request (vector_request),
    .vector         (vector),
    .current        (current),
    .generation     (generation),
    .advance        (advance),
    .tag_hold       (tag_hold),
    .link_flip      (link_flip),
    .close_ready    (close_ready),
    .force_close    (force_close),
    .oldest         (oldest),
    .head_valid     (head_valid),
    .head_vector    (head_vector),
    .wrap_stop      (wrap_stop),
    .link_reset     (link_reset)
  );

  // --------------------------------------------------------------------------
  // Die-to-die message port
  // --------------------------------------------------------------------------

  d2d_port u_d2d_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .return_valid      (return_valid),
    .return_ftag       (return_ftag),
    .tx_hold           (tx_hold),
    .remote_valid      (remote_valid),
    .remote_slot_valid (remote_slot_valid),
    .remote_slot_tag   (remote_slot_tag),
    .remote_hold       (remote_hold),
    .generation        (generation),
    .link_reset        (link_reset),
    .link_quiet        (link_quiet),
    .quiet_end         (quiet_end),
    .err_stale_ack     (err_stale_ack),
    .sibling_tagged    (sibling_tagged),
    .sibling_sent      (sibling_sent),
    .foreign_tagged    (foreign_tagged),
    .foreign_waiting   (foreign_presented[die_link]),
    .clk_d2d           (clk_link),
    .rst_d2d_n         (rst_link_n),
    .d2d_tx_valid      (d2d_tx_valid),
    .d2d_tx_ready      (d2d_tx_ready),
    .d2d_tx_data       (d2d_tx_data),
    .d2d_rx_valid      (d2d_rx_valid),
    .d2d_rx_ready      (d2d_rx_ready),
    .d2d_rx_data       (d2d_rx_data)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  config_regs u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_index     (cfg_index[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_rid       (cfg_rid[0]),
    .cfg_tag       (cfg_tag[0]),
    .cfg_busy      (cfg_busy),
    .rsp_valid     (cfg_rsp_valid),
    .rsp_hdr       (cfg_rsp_hdr),
    .rsp_taken     (cfg_rsp_taken),
    .die_link      (die_link),
    .stop_level    (stop_level),
    .mem_base      (mem_base),
    .mem_limit     (mem_limit),
    .bus_range     (bus_range),
    .current       (current),
    .oldest        (oldest),
    .occupancy     (occupancy),
    .cpl_stop      (cpl_stop),
    .err_dropped   (dropped),
    .err_unrouted  (dropped_unrouted),
    .err_stale_ack (err_stale_ack),
    .err_underflow (err_underflow)
  );

endmodule
