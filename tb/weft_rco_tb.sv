// ============================================================================
// weft_rco_tb.sv : self-checking top-level testbench of weft_rco
// ============================================================================

`timescale 1ns/1ps

module weft_rco_tb;

  import weft_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Clocks, resets and test pins
  // ----------------------------------------------------------------------------
  real  period_ns;
  logic clk_core;
  logic clk_d2d;
  logic rst_core_n;
  logic rst_d2d_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // ----------------------------------------------------------------------------
  // Segment ports, indexed by segment
  // ----------------------------------------------------------------------------
  logic         in_hdr_valid[4];
  logic         in_hdr_ready[4];
  logic [127:0] in_hdr_data[4];
  logic [11:0]  in_hdr_ftag[4];
  logic         in_hdr_ftag_valid[4];
  logic [7:0]   in_hdr_handle[4];
  logic         in_beat_valid[4];
  logic         in_beat_ready[4];
  logic [255:0] in_beat_data[4];
  logic         in_beat_last[4];
  logic         in_beat_cpl[4];
  logic         out_hdr_valid[4];
  logic         out_hdr_ready[4];
  logic [127:0] out_hdr_data[4];
  logic [11:0]  out_hdr_tag[4];
  logic [11:0]  out_hdr_ftag[4];
  logic         out_hdr_ftag_valid[4];
  logic         out_beat_valid[4];
  logic         out_beat_ready[4];
  logic [255:0] out_beat_data[4];
  logic         out_beat_last[4];
  logic         out_np_stop[4];
  logic         ack_valid[4];
  logic         ack_ready[4];
  logic [11:0]  ack_tag[4];
  logic [11:0]  ack_ftag[4];
  logic         ack_ftag_valid[4];
  logic         cpl_rel_valid[4];
  logic         cpl_rel_ready[4];
  logic [7:0]   cpl_rel_handle[4];
  logic         cpl_stop[4];
  logic         np_stop[4];

  logic         d2d_tx_valid;
  logic         d2d_tx_ready;
  logic [63:0]  d2d_tx_data;
  logic         d2d_rx_valid;
  logic         d2d_rx_ready;
  logic [63:0]  d2d_rx_data;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------
`define WEFT_SEGMENT(N) \
    .seg``N``_in_hdr_valid       (in_hdr_valid[N]), \
    .seg``N``_in_hdr_ready       (in_hdr_ready[N]), \
    .seg``N``_in_hdr_data        (in_hdr_data[N]), \
    .seg``N``_in_hdr_ftag        (in_hdr_ftag[N]), \
    .seg``N``_in_hdr_ftag_valid  (in_hdr_ftag_valid[N]), \
    .seg``N``_in_hdr_handle      (in_hdr_handle[N]), \
    .seg``N``_in_beat_valid      (in_beat_valid[N]), \
    .seg``N``_in_beat_ready      (in_beat_ready[N]), \
    .seg``N``_in_beat_data       (in_beat_data[N]), \
    .seg``N``_in_beat_last       (in_beat_last[N]), \
    .seg``N``_in_beat_cpl        (in_beat_cpl[N]), \
    .seg``N``_out_hdr_valid      (out_hdr_valid[N]), \
    .seg``N``_out_hdr_ready      (out_hdr_ready[N]), \
    .seg``N``_out_hdr_data       (out_hdr_data[N]), \
    .seg``N``_out_hdr_tag        (out_hdr_tag[N]), \
    .seg``N``_out_hdr_ftag       (out_hdr_ftag[N]), \
    .seg``N``_out_hdr_ftag_valid (out_hdr_ftag_valid[N]), \
    .seg``N``_out_beat_valid     (out_beat_valid[N]), \
    .seg``N``_out_beat_ready     (out_beat_ready[N]), \
    .seg``N``_out_beat_data      (out_beat_data[N]), \
    .seg``N``_out_beat_last      (out_beat_last[N]), \
    .seg``N``_out_np_stop        (out_np_stop[N]), \
    .seg``N``_ack_valid          (ack_valid[N]), \
    .seg``N``_ack_ready          (ack_ready[N]), \
    .seg``N``_ack_tag            (ack_tag[N]), \
    .seg``N``_ack_ftag           (ack_ftag[N]), \
    .seg``N``_ack_ftag_valid     (ack_ftag_valid[N]), \
    .seg``N``_cpl_rel_valid      (cpl_rel_valid[N]), \
    .seg``N``_cpl_rel_ready      (cpl_rel_ready[N]), \
    .seg``N``_cpl_rel_handle     (cpl_rel_handle[N]), \
    .seg``N``_cpl_stop           (cpl_stop[N]), \
    .seg``N``_np_stop            (np_stop[N]),

  weft_rco dut (
    .clk_core     (clk_core),
    .clk_d2d      (clk_d2d),
    .rst_core_n   (rst_core_n),
    .rst_d2d_n    (rst_d2d_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    `WEFT_SEGMENT(0)
    `WEFT_SEGMENT(1)
    `WEFT_SEGMENT(2)
    `WEFT_SEGMENT(3)
    .d2d_tx_valid (d2d_tx_valid),
    .d2d_tx_ready (d2d_tx_ready),
    .d2d_tx_data  (d2d_tx_data),
    .d2d_rx_valid (d2d_rx_valid),
    .d2d_rx_ready (d2d_rx_ready),
    .d2d_rx_data  (d2d_rx_data)
  );

`undef WEFT_SEGMENT

  // ----------------------------------------------------------------------------
  // Model, scoreboard and stimulus
  // ----------------------------------------------------------------------------
  weft_ref_model  m;
  weft_scoreboard sb;
  weft_stimulus   stim;

  string           test_name;
  int              seed;

  // ----------------------------------------------------------------------------
  // Bench settings, changed by the tests
  // ----------------------------------------------------------------------------
  int  hdr_gap;
  int  beat_gap;
  int  out_hdr_stall;
  int  out_beat_stall;
  int  rel_stall;
  int  ack_delay_max;
  bit  ack_shuffle;
  int  runahead;
  int  tx_stall;
  bit  tx_block;
  int  sib_delay_max;
  bit  sib_silent;
  bit  sib_paced;
  bit  keep_stale;
  int  np_toggle;
  bit  np_force[4];
  bit  hdr_block[4];
  bit  np_random;
  int  cpl_data_first;

  // ----------------------------------------------------------------------------
  // Bridge and sibling state
  // ----------------------------------------------------------------------------
  longint cyc;
  longint dcyc;
  int     hdr_cur[4];
  int     mwr_accepted[4];
  int     mwr_beat_started[4];
  int     beat_pkt[4];
  int     beat_index[4];
  bit     beat_is_cpl[4];
  int     ack_cur[4];
  longint beats_accepted[4];
  longint headers_accepted[4];
  longint beat_idle[4];
  longint trace_from;
  longint trace_to;
  longint beat_refused[4];
  longint header_refused[4];
  longint ack_refused[4];
  int     quiet_from;

  bit          rx_busy;
  logic [63:0] rx_message;
  bit          sib_done_owed;
  longint      sib_done_mark;
  logic [7:0]  sib_done_echo;
  int          rx_ids[$];
  logic [63:0] rx_extra[$];
  longint      rx_taken[$];
  longint      rx_hold_until;
  longint      sib_done_taken;
  logic [63:0] sib_fifo[$];
  int          sib_fifo_ids[$];
  bit          sib_in_reset;

  // reset control
  int     core_reset_request;
  int     core_reset_left;
  int     core_reset_age;
  int     d2d_reset_request;
  int     d2d_reset_left;
  int     d2d_reset_age;
  longint core_reset_events;
  longint d2d_reset_events;
  longint last_rx_transfer;
  longint last_tx_ack;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------
  // functional clocks, held low by clocks_held
  bit clocks_held;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clocks_held = 1'b0;
    clk_core    = 1'b0;
    forever #(period_ns / 2.0) clk_core = clocks_held ? 1'b0 : ~clk_core;
  end

  initial begin
    clk_d2d = 1'b0;
    #0.2;
    forever begin
      #0.4444 clk_d2d = !clocks_held;
      #0.4445 clk_d2d = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // ----------------------------------------------------------------------------
  // Ingress side of one bridge
  // ----------------------------------------------------------------------------
  function automatic void choose_header(int s);
    bit np_blocked;
    bit cpl_blocked;
    hdr_cur[s]  = -1;
    np_blocked  = 1'b0;
    cpl_blocked = 1'b0;
    for (int i = 0; i < stim.stream[s].size(); i++) begin
      weft_packet p;
      p = m.pkts[stim.stream[s][i]];
      if (p.not_before > cyc) return;
      if (p.kind == 1) begin
        if (!np_blocked && !np_stop[s]) begin
          hdr_cur[s] = i;
          return;
        end
        np_blocked = 1'b1;
      end else if (p.kind == 2 || p.kind == 3) begin
        if (!cpl_blocked && !cpl_stop[s]) begin
          hdr_cur[s] = i;
          return;
        end
        cpl_blocked = 1'b1;
      end else begin
        hdr_cur[s] = i;
        return;
      end
    end
  endfunction

  function automatic void drive_ingress(int s);
    weft_packet p;
    // header
    if (hdr_cur[s] < 0 && !stim.chance(hdr_gap)) choose_header(s);
    if (hdr_cur[s] >= 0) begin
      p = m.pkts[stim.stream[s][hdr_cur[s]]];
      in_hdr_valid[s]      = 1'b1;
      in_hdr_data[s]       = p.hdr;
      in_hdr_ftag[s]       = p.ftag;
      in_hdr_ftag_valid[s] = p.ftag_valid;
      in_hdr_handle[s]     = p.handle;
    end else begin
      in_hdr_valid[s]      = 1'b0;
      in_hdr_data[s]       = '0;
      in_hdr_ftag[s]       = '0;
      in_hdr_ftag_valid[s] = 1'b0;
      in_hdr_handle[s]     = '0;
    end

    // beats, completion data only between packets
    if (beat_pkt[s] < 0) begin
      bit cpl_ready;
      bit mwr_ready;
      cpl_ready = sb.cpl_data[s].size() > 0;
      mwr_ready = stim.mwr_beats[s].size() > 0 && mwr_beat_started[s] < mwr_accepted[s] + runahead;
      if (cpl_ready && (!mwr_ready || stim.chance(cpl_data_first))) begin
        beat_pkt[s]    = sb.cpl_data[s].pop_front();
        beat_is_cpl[s] = 1'b1;
        beat_index[s]  = 0;
      end else if (mwr_ready) begin
        beat_pkt[s]    = stim.mwr_beats[s].pop_front();
        beat_is_cpl[s] = 1'b0;
        beat_index[s]  = 0;
        mwr_beat_started[s]++;
      end
    end
    if (beat_pkt[s] >= 0 && !stim.chance(beat_gap)) begin
      p = m.pkts[beat_pkt[s]];
      in_beat_valid[s] = 1'b1;
      in_beat_data[s]  = m.beat_data(p.id, beat_index[s]);
      in_beat_last[s]  = (beat_index[s] == p.beats - 1);
      in_beat_cpl[s]   = beat_is_cpl[s];
    end else begin
      in_beat_valid[s] = 1'b0;
      in_beat_data[s]  = '0;
      in_beat_last[s]  = 1'b0;
      in_beat_cpl[s]   = 1'b0;
    end
  endfunction

  function automatic void ingress_transfers(int s);
    weft_packet p;
    if (in_hdr_valid[s] && in_hdr_ready[s]) begin
      p = m.pkts[stim.stream[s][hdr_cur[s]]];
      stim.stream[s].delete(hdr_cur[s]);
      hdr_cur[s] = -1;
      m.accept(p, cyc);
      sb.header_accepted(p);
      headers_accepted[s]++;
      if (p.kind == 0) mwr_accepted[s]++;
    end
    if (!in_beat_valid[s])                   beat_idle[s]++;
    if (in_beat_valid[s] && !in_beat_ready[s]) beat_refused[s]++;
    if (in_hdr_valid[s] && !in_hdr_ready[s])   header_refused[s]++;
    if (in_beat_valid[s] && in_beat_ready[s]) begin
      p = m.pkts[beat_pkt[s]];
      beats_accepted[s]++;
      beat_index[s]++;
      if (beat_index[s] >= p.beats) beat_pkt[s] = -1;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Egress side of one bridge
  // ----------------------------------------------------------------------------
  function automatic void choose_ack(int t);
    int n;
    ack_cur[t] = -1;
    n = sb.ack_pending[t].size();
    if (n > 32) n = 32;
    for (int i = 0; i < n; i++) begin
      weft_packet p;
      int         k;
      k = ack_shuffle ? stim.rnd(n) : i;
      p = m.pkts[sb.ack_pending[t][k]];
      if (p.ack_at < 0 && !p.hold_ack) p.ack_at = p.delivered + 1 + stim.rnd(ack_delay_max + 1);
      if (!p.hold_ack && p.ack_at >= 0 && p.ack_at <= cyc) begin
        ack_cur[t] = k;
        return;
      end
    end
  endfunction

  function automatic void drive_egress(int t);
    weft_packet p;
    out_hdr_ready[t]  = !hdr_block[t] && !stim.chance(out_hdr_stall);
    out_beat_ready[t] = !stim.chance(out_beat_stall);
    cpl_rel_ready[t]  = !stim.chance(rel_stall);
    if (np_random && stim.chance(np_toggle)) out_np_stop[t] = !out_np_stop[t];
    if (!np_random) out_np_stop[t] = np_force[t];

    if (ack_cur[t] < 0) choose_ack(t);
    if (ack_cur[t] >= 0) begin
      p = m.pkts[sb.ack_pending[t][ack_cur[t]]];
      ack_valid[t]      = 1'b1;
      ack_tag[t]        = p.tag;
      ack_ftag[t]       = p.ftag;
      ack_ftag_valid[t] = p.ftag_valid;
    end else begin
      ack_valid[t]      = 1'b0;
      ack_tag[t]        = '0;
      ack_ftag[t]       = '0;
      ack_ftag_valid[t] = 1'b0;
    end
  endfunction

  function automatic void egress_transfers(int t);
    sb.header_seen(t, out_hdr_valid[t], out_hdr_ready[t], out_hdr_data[t], cyc);
    if (out_hdr_valid[t] && out_hdr_ready[t]) begin
      sb.header_taken(t, out_hdr_data[t], out_hdr_tag[t], out_hdr_ftag[t], out_hdr_ftag_valid[t], cyc);
    end
    if (out_beat_valid[t] && out_beat_ready[t]) begin
      sb.beat_taken(t, out_beat_data[t], out_beat_last[t], cyc);
    end
    if (ack_valid[t] && !ack_ready[t]) ack_refused[t]++;
    if (ack_valid[t] && ack_ready[t]) begin
      int id;
      id = sb.ack_pending[t][ack_cur[t]];
      sb.ack_pending[t].delete(ack_cur[t]);
      ack_cur[t] = -1;
      sb.ack_given(id, cyc, 1'b0);
      if (m.pkts[id].ftag_valid) last_tx_ack = cyc;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Quiet bench: reset and idle values
  // ----------------------------------------------------------------------------
  function automatic void idle_core_inputs();
    for (int s = 0; s < 4; s++) begin
      in_hdr_valid[s]      = 1'b0;
      in_hdr_data[s]       = '0;
      in_hdr_ftag[s]       = '0;
      in_hdr_ftag_valid[s] = 1'b0;
      in_hdr_handle[s]     = '0;
      in_beat_valid[s]     = 1'b0;
      in_beat_data[s]      = '0;
      in_beat_last[s]      = 1'b0;
      in_beat_cpl[s]       = 1'b0;
      out_hdr_ready[s]     = 1'b0;
      out_beat_ready[s]    = 1'b0;
      ack_valid[s]         = 1'b0;
      ack_tag[s]           = '0;
      ack_ftag[s]          = '0;
      ack_ftag_valid[s]    = 1'b0;
      cpl_rel_ready[s]     = 1'b0;
    end
  endfunction

  // everything the bridges held is gone with the core reset
  function automatic void flush_bridges();
    for (int s = 0; s < 4; s++) begin
      foreach (stim.stream[s][i]) m.pkts[stim.stream[s][i]].lost = 1'b1;
      stim.stream[s].delete();
      stim.mwr_beats[s].delete();
      hdr_cur[s]          = -1;
      mwr_accepted[s]     = 0;
      mwr_beat_started[s] = 0;
      beat_pkt[s]         = -1;
      ack_cur[s]          = -1;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // One clk_core cycle of every bridge, 0.1 ns after the edge
  // ----------------------------------------------------------------------------
  // The ports are checked from RESET_GRACE cycles after the reset is
  // asserted, because the assertion may pass a synchronizer first. The
  // bench takes no output during a reset and presents requests only after
  // the grace period, so that nothing is half-accepted at the assertion.
  localparam int RESET_GRACE = 5;

  function automatic void assert_core_reset(int length);
    rst_core_n      = 1'b0;
    core_reset_left = length;
    core_reset_age  = 0;
    core_reset_events++;
    sib_done_taken = -1;
    m.core_reset(cyc);
    sb.core_reset(keep_stale);
    flush_bridges();
    if (!keep_stale) begin
      foreach (rx_ids[i]) m.pkts[rx_ids[i]].lost = 1'b1;
      rx_ids.delete();
      rx_busy = 1'b0;
    end
  endfunction

  function automatic void core_step();
    shortint unsigned stalls;
    byte unsigned     stops;
    cyc++;

    // reset sequence
    if (core_reset_request > 0 && rst_core_n) begin
      assert_core_reset(core_reset_request);
      core_reset_request = 0;
    end else if (!rst_core_n) begin
      core_reset_age++;
      if (core_reset_age >= RESET_GRACE) begin
        for (int s = 0; s < 4; s++) begin
          if (in_hdr_ready[s] || in_beat_ready[s] || ack_ready[s] || out_hdr_valid[s] || out_beat_valid[s] ||
              cpl_rel_valid[s]) begin
            m.fail($sformatf("segment %0d port active at cycle %0d while rst_core_n is low", s, cyc));
          end
        end
      end
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_core_n = 1'b1;
        sb.local_reset_ended();
      end
    end

    if (sib_paced) sibling_ports();

    if (rst_core_n) begin
      for (int s = 0; s < 4; s++) drive_ingress(s);
      for (int t = 0; t < 4; t++) drive_egress(t);
      if (cyc >= trace_from && cyc <= trace_to) begin
        for (int t = 0; t < 4; t++) begin
          $display("trace %0d seg%0d rel %0d/%0d h%0d  out %0d/%0d kind %0d id %0d  stop %0d", cyc, t, cpl_rel_valid[t],
                   cpl_rel_ready[t], cpl_rel_handle[t], out_hdr_valid[t], out_hdr_ready[t], out_hdr_data[t][127:125],
                   (out_hdr_data[t][127:125] >= 2) ? out_hdr_data[t][63:32] : out_hdr_data[t][95:64], cpl_stop[t]);
        end
      end
      for (int t = 0; t < 4; t++) sb.release_seen(t, cpl_rel_valid[t], cpl_rel_ready[t], cpl_rel_handle[t], cyc);
      for (int t = 0; t < 4; t++) egress_transfers(t);
      for (int s = 0; s < 4; s++) ingress_transfers(s);
    end else begin
      idle_core_inputs();
      if (core_reset_age >= RESET_GRACE) begin
        for (int s = 0; s < 4; s++) drive_ingress(s);
      end
    end

    stalls = '0;
    stops  = '0;
    for (int s = 0; s < 4; s++) begin
      if (!cpl_rel_ready[s]) stalls[s] = 1'b1;
      if (!out_hdr_ready[s]) stalls[4 + s] = 1'b1;
      if (!in_hdr_ready[s])  stalls[8 + s] = 1'b1;
      if (out_np_stop[s])    stops[s] = 1'b1;
    end
    m.stall_hist.push_back(stalls);
    m.np_hist.push_back(stops);
  endfunction

  // ----------------------------------------------------------------------------
  // Sibling die, one clk_d2d cycle 0.1 ns after the edge
  // ----------------------------------------------------------------------------
  function automatic bit sibling_gen_known(output int current);
    if (m.gen_base < 0) begin
      current = 0;
      return 1'b0;
    end
    current = m.gen_base ^ (m.links_before(cyc + 1) & 1);
    return 1'b1;
  endfunction

  function automatic void build_rx_message();
    logic [11:0] slot[4];
    logic [3:0]  mask;
    int          n;
    int          scan;
    rx_ids.delete();
    if (rx_extra.size() > 0) begin
      rx_message = rx_extra.pop_front();
      rx_busy    = 1'b1;
      return;
    end
    if (!sib_silent && sib_done_owed && sibling_done_due()) begin
      foreach (slot[k]) slot[k] = '0;
      slot[0][7:0]  = sib_done_echo;
      rx_message    = m.message(3, 4'b0000, slot);
      rx_busy       = 1'b1;
      sib_done_owed = 1'b0;
      return;
    end
    if (sib_paced) begin
      if (sib_fifo.size() == 0) return;
      rx_message = sib_fifo.pop_front();
      rx_ids.push_back(sib_fifo_ids.pop_front());
      rx_busy = 1'b1;
      return;
    end
    if (sib_silent || cyc < rx_hold_until || sb.sib_pending.size() == 0) return;
    mask = '0;
    for (int k = 0; k < 4; k++) slot[k] = 12'(stim.rnd(4096));
    n    = 1 + stim.rnd(4);
    scan = sb.sib_pending.size();
    if (scan > 32) scan = 32;
    for (int i = 0; i < scan && rx_ids.size() < n; i++) begin
      weft_packet p;
      p = m.pkts[sb.sib_pending[i]];
      if (p.ack_at < 0 && !p.hold_ack) p.ack_at = p.delivered + 1 + stim.rnd(sib_delay_max + 1);
      if (!p.hold_ack && p.ack_at >= 0 && p.ack_at <= cyc) rx_ids.push_back(p.id);
    end
    if (rx_ids.size() == 0) return;
    foreach (rx_ids[i]) begin
      int k;
      do k = stim.rnd(4); while (mask[k]);
      mask[k] = 1'b1;
      slot[k] = m.pkts[rx_ids[i]].tag;
      for (int j = 0; j < sb.sib_pending.size(); j++) begin
        if (sb.sib_pending[j] == rx_ids[i]) begin
          sb.sib_pending.delete(j);
          break;
        end
      end
    end
    rx_message = m.message(0, mask, slot);
    rx_busy    = 1'b1;
  endfunction

  // Paced sibling: its bridges acknowledge one write a clk_core cycle, two
  // cycles after delivery, and each acknowledgement goes into its transmit
  // FIFO as a message of its own. Its ports stop while 12 messages wait.
  localparam int SIBLING_PORT_STOP = 12;

  function automatic void sibling_ports();
    logic [11:0] slot[4];
    int          scan;
    int          k;
    if (sib_fifo.size() >= SIBLING_PORT_STOP) return;
    scan = sb.sib_pending.size();
    if (scan > 32) scan = 32;
    for (int i = 0; i < scan; i++) begin
      weft_packet p;
      p = m.pkts[sb.sib_pending[i]];
      if (p.ack_at < 0 && !p.hold_ack) p.ack_at = p.delivered + 2;
      if (!p.hold_ack && p.ack_at >= 0 && p.ack_at <= cyc) begin
        foreach (slot[j]) slot[j] = '0;
        k       = p.id % 4;
        slot[k] = p.tag;
        sib_fifo.push_back(m.message(0, 4'(1 << k), slot));
        sib_fifo_ids.push_back(p.id);
        sb.sib_pending.delete(i);
        return;
      end
    end
  endfunction

  // The sibling answers a link reset with done once every write that it
  // received from this die before the link reset is acknowledged.
  function automatic bit sibling_done_due();
    foreach (sb.sib_pending[i]) begin
      weft_packet p;
      p = m.pkts[sb.sib_pending[i]];
      if (p.delivered >= 0 && p.delivered <= sib_done_mark) return 1'b0;
    end
    return 1'b1;
  endfunction

  // the sibling's side of the link-reset handshake
  function automatic void sibling_takes_message(logic [63:0] msg);
    logic [11:0] slot[4];
    foreach (slot[k]) slot[k] = '0;
    if (sib_in_reset || msg[63:62] != 2'd1) return;
    if (!msg[48]) rx_extra.push_back(m.message(1, 4'b0001, slot));
    sib_done_owed = 1'b1;
    sib_done_mark = cyc;
    sib_done_echo = msg[7:0];
  endfunction

  function automatic void rx_transfer();
    int current;
    if (rx_message[63:62] == 2'd1 && rx_message[48]) begin
      $display("bench: sibling link-reset reply taken at cycle %0d", cyc);
    end else if (rx_message[63:62] == 2'd3) begin
      $display("bench: sibling link-reset done taken at cycle %0d", cyc);
      sib_done_taken = cyc;
    end else if (rx_message[63:62] == 2'd1) begin
      sb.link_resets_sent++;
      $display("bench: sibling link reset taken at cycle %0d", cyc);
      m.link_event(cyc, cyc + 40);
      rx_hold_until = cyc + 60;
      m.errors_uncertain = 1'b1;
      drop_old_sibling_acks();
      sb.forgive_ftags();
    end
    foreach (rx_ids[i]) begin
      weft_packet p;
      p = m.pkts[rx_ids[i]];
      if (p.era != m.era) continue;
      if (!sibling_gen_known(current) || m.near_link_event(cyc - 8, cyc + 8)) begin
        m.errors_uncertain = 1'b1;
      end else if (p.tag[0] != current[0]) begin
        m.exp_stale++;
      end
      sb.ack_given(p.id, cyc, 1'b1);
    end
    rx_ids.delete();
    rx_busy          = 1'b0;
    last_rx_transfer = cyc;
    rx_taken.push_back(cyc);
  endfunction

  // a sibling acknowledgement older than one generation flip is dropped
  function automatic void drop_old_sibling_acks();
    for (int i = sb.sib_pending.size() - 1; i >= 0; i--) begin
      weft_packet p;
      int         n;
      p = m.pkts[sb.sib_pending[i]];
      n = 0;
      foreach (m.link_start[k]) if (m.link_start[k] > p.accepted) n++;
      if (n >= 2 || p.era != m.era) begin
        p.lost = 1'b1;
        sb.sib_pending.delete(i);
      end
    end
  endfunction

  function automatic void assert_d2d_reset(int length);
    rst_d2d_n      = 1'b0;
    d2d_reset_left = length;
    d2d_reset_age  = 0;
    d2d_reset_events++;
    m.link_event(cyc, cyc + longint'(length) + 40);
    m.errors_uncertain = 1'b1;
    rx_hold_until      = cyc + longint'(length) + 60;
    foreach (rx_ids[i]) m.pkts[rx_ids[i]].lost = 1'b1;
    rx_ids.delete();
    rx_busy = 1'b0;
    sb.forgive_ftags();
    drop_old_sibling_acks();
  endfunction

  function automatic void d2d_step();
    dcyc++;
    if (d2d_reset_request > 0 && rst_d2d_n) begin
      assert_d2d_reset(d2d_reset_request);
      d2d_reset_request = 0;
    end else if (!rst_d2d_n) begin
      d2d_reset_age++;
      if (d2d_reset_age >= RESET_GRACE && (d2d_tx_valid || d2d_rx_ready)) begin
        m.fail($sformatf("message port active at cycle %0d while rst_d2d_n is low", cyc));
      end
      d2d_reset_left--;
      if (d2d_reset_left == 0) begin
        rst_d2d_n = 1'b1;
        sb.local_reset_ended();
      end
    end
    if (!rst_core_n && core_reset_age >= 2 * RESET_GRACE && (d2d_tx_valid || d2d_rx_ready)) begin
      m.fail($sformatf("message port active at cycle %0d while rst_core_n is low", cyc));
    end

    d2d_tx_ready = rst_d2d_n && !tx_block && !stim.chance(tx_stall);
    if (d2d_tx_valid && d2d_tx_ready) begin
      sb.message_taken(d2d_tx_data, cyc);
      sibling_takes_message(d2d_tx_data);
    end

    if (!rx_busy && (rst_d2d_n || d2d_reset_age >= RESET_GRACE)) build_rx_message();
    d2d_rx_valid = rx_busy && (rst_d2d_n || d2d_reset_age >= RESET_GRACE);
    d2d_rx_data  = rx_busy ? rx_message : '0;
    if (d2d_rx_valid && d2d_rx_ready && rst_d2d_n) rx_transfer();
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      #0.1;
      core_step();
    end
  end

  initial begin
    forever begin
      @(posedge clk_d2d);
      #0.1;
      d2d_step();
    end
  end

  // ----------------------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------------------
  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic bit finished(weft_packet p);
    if (p.lost || p.dropped)                               return 1'b1;
    if (p.accepted < 0)                                    return 1'b0;
    if (p.kind == 4)                                       return p.delivered >= 0;
    if (p.delivered < 0 || p.beats_seen < p.beats)         return 1'b0;
    if (p.kind == 0 && p.acked < 0 && !p.hold_ack)         return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit quiet();
    for (int s = 0; s < 4; s++) begin
      if (stim.stream[s].size() > 0 || hdr_cur[s] >= 0 || beat_pkt[s] >= 0 || sb.cpl_data[s].size() > 0 || ack_cur[s] >= 0) begin
        return 1'b0;
      end
    end
    if (rx_busy || rx_extra.size() > 0 || sb.ftag_expected.size() > 0) return 1'b0;
    if (!rst_core_n || !rst_d2d_n) return 1'b0;
    while (quiet_from < m.pkts.size() && finished(m.pkts[quiet_from])) quiet_from++;
    for (int i = quiet_from; i < m.pkts.size(); i++) begin
      if (!finished(m.pkts[i])) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void report_stuck();
    int n;
    n = 0;
    for (int i = quiet_from; i < m.pkts.size() && n < 6; i++) begin
      weft_packet p;
      p = m.pkts[i];
      if (!finished(p)) begin
        $display("bench: waiting for packet %0d kind %0d segment %0d accepted %0d delivered %0d beats %0d/%0d acked %0d released %0d/%0d",
                 p.id, p.kind, p.src, p.accepted, p.delivered, p.beats_seen, p.beats, p.acked, p.rel_valid, p.rel_taken);
        n++;
      end
    end
    for (int s = 0; s < 4; s++) begin
      $display("bench: segment %0d stream %0d header %0d beat %0d cpl_stop %0d np_stop %0d", s, stim.stream[s].size(), hdr_cur[s],
               beat_pkt[s], cpl_stop[s], np_stop[s]);
    end
  endfunction

  task automatic wait_quiet(int limit, string what);
    int n;
    n = 0;
    while (!quiet()) begin
      cycles(4);
      n += 4;
      if (n >= limit) begin
        m.fail($sformatf("bench not quiet %0d cycles after %s (cycle %0d)", limit, what, cyc));
        report_stuck();
        return;
      end
    end
  endtask

  task automatic wait_accepted(int id, int limit = 2000);
    int n;
    n = 0;
    while (m.pkts[id].accepted < 0) begin
      cycles(1);
      n++;
      if (n >= limit) begin
        m.fail($sformatf("packet %0d not accepted within %0d cycles (cycle %0d)", id, limit, cyc));
        report_stuck();
        return;
      end
    end
  endtask

  task automatic wait_delivered(int id, int limit = 2000);
    int n;
    n = 0;
    while (m.pkts[id].delivered < 0) begin
      cycles(1);
      n++;
      if (n >= limit) begin
        m.fail($sformatf("packet %0d not delivered within %0d cycles (cycle %0d)", id, limit, cyc));
        report_stuck();
        return;
      end
    end
  endtask

  task automatic wait_released(int id, int limit = 2000);
    int n;
    n = 0;
    while (m.pkts[id].rel_valid < 0) begin
      cycles(1);
      n++;
      if (n >= limit) begin
        m.fail($sformatf("completion %0d not released within %0d cycles (cycle %0d)", id, limit, cyc));
        report_stuck();
        return;
      end
    end
  endtask

  // A done pushed as the bench turns quiet still crosses the transmit FIFO,
  // so a count of dones is read only after a short wait for it.
  task automatic wait_dones(int count, int limit = 100);
    for (int n = 0; n < limit && sb.link_dones_seen < count; n++) cycles(1);
  endtask

  // The quiet state after a core reset ends a few cycles after the
  // sibling's done has crossed the receive FIFO
  function automatic bit link_quiet_seen();
    return sib_done_taken < 0 || cyc < sib_done_taken + 12;
  endfunction

  function automatic void release_ack(int id, longint at);
    m.pkts[id].hold_ack = 1'b0;
    m.pkts[id].ack_at   = at;
  endfunction

  function automatic void check_held(int id, string what);
    if (m.pkts[id].rel_valid >= 0 || m.pkts[id].delivered >= 0) begin
      m.fail($sformatf("%s: completion %0d released at cycle %0d while its write is unacknowledged", what, id,
                       m.pkts[id].rel_valid));
    end
  endfunction

  function automatic void check_release_within(int id, longint ack_cycle, int bound, string what);
    if (m.pkts[id].rel_valid < 0 || m.pkts[id].rel_valid - ack_cycle > bound) begin
      m.fail($sformatf("%s: completion %0d released at cycle %0d, last acknowledgement at cycle %0d", what, id,
                       m.pkts[id].rel_valid, ack_cycle));
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Configuration access on segment 0
  // ----------------------------------------------------------------------------
  task automatic wait_answer(int id);
    int n;
    n = 0;
    while (m.pkts[id].delivered < 0) begin
      cycles(1);
      n++;
      if (n >= 3000 || m.pkts[id].lost) begin
        m.fail($sformatf("configuration request %0d not answered (cycle %0d)", m.pkts[id].cfg_seq, cyc));
        return;
      end
    end
  endtask

  task automatic cfg_write(int index, logic [31:0] data);
    int id;
    id = stim.send_cfg(1'b1, index, data);
    wait_answer(id);
  endtask

  task automatic cfg_read(int index, output logic [31:0] data, output int status);
    int id;
    id = stim.send_cfg(1'b0, index, 32'h0);
    wait_answer(id);
    data   = m.pkts[id].cfg_answer;
    status = m.pkts[id].cfg_answer_status;
  endtask

  // windows [256(t+1), 256(t+1)+255] of address[51:20], buses [16(t+1), 16(t+1)+15]
  task automatic program_standard(int link);
    for (int t = 0; t < 4; t++) begin
      cfg_write('h10 + 2 * t, 32'h100 * (t + 1));
      cfg_write('h11 + 2 * t, 32'h100 * (t + 1) + 32'hFF);
      cfg_write('h18 + t, {16'd0, 8'(16 * (t + 1) + 15), 8'(16 * (t + 1))});
    end
    cfg_write('h001, 32'(link));
  endtask

  // quiet block: each hold queue empty and every epoch retired
  task automatic check_status_idle(string what);
    logic [31:0] v;
    int          st;
    for (int t = 0; t < 4; t++) begin
      cfg_read('h20 + t, v, st);
      if (st != 0 || v[6:0] != v[14:8] || v[22:16] != 0 || v[24]) begin
        m.fail($sformatf("%s: STATUS_%0d reads %h in a quiet block (current, oldest-open, occupancy, cpl_stop)", what, t, v));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  task automatic start_core_reset(int length);
    core_reset_request = length;
    do cycles(1); while (core_reset_request != 0);
  endtask

  task automatic wait_core_reset_end();
    while (!rst_core_n) cycles(1);
  endtask

  task automatic start_d2d_reset(int length);
    d2d_reset_request = length;
    do cycles(1); while (d2d_reset_request != 0);
  endtask

  task automatic wait_d2d_reset_end();
    while (!rst_d2d_n) cycles(1);
  endtask

  // ----------------------------------------------------------------------------
  // Random traffic
  // ----------------------------------------------------------------------------
  bit  traffic_on;
  int  traffic_load;
  int  sibling_share;
  int  hold_share;
  bit  bad_headers;
  int  last_rid_tag[4];
  int  hold_ids[$];
  longint hold_until[$];

  function automatic void random_packet(int s);
    int r;
    int t;
    int id;
    r = stim.rnd(100);
    t = stim.other_segment(s);
    if (r < 55) begin
      bit foreign;
      foreign = (s == int'(m.die_link)) && stim.chance(30);
      // no write for the sibling arrives at the die-link port
      if (!foreign && stim.chance(sibling_share) && s != int'(m.die_link)) t = -1;
      id = stim.send_write(s, t, 1 + stim.rnd(4), foreign);
      if (stim.chance(hold_share)) begin
        m.pkts[id].hold_ack = 1'b1;
        hold_ids.push_back(id);
        hold_until.push_back(cyc + 50 + stim.rnd(250));
      end
    end else if (r < 65) begin
      if (stim.chance(sibling_share)) t = -1;
      void'(stim.send_read(s, t));
    end else if (r < 97) begin
      if (stim.chance(sibling_share)) t = -1;
      if (stim.chance(10) && last_rid_tag[s] >= 0) begin
        id = stim.send_cpl(s, -2, stim.rnd(4), last_rid_tag[s]);
      end else begin
        id = stim.send_cpl(s, t, stim.rnd(4));
        if (id >= 0) last_rid_tag[s] = m.pkts[id].hdr[119:96];
      end
    end else if (bad_headers) begin
      void'(stim.send_dropped(s, (s == 0) ? 5 + stim.rnd(3) : 4 + stim.rnd(4)));
    end else begin
      void'(stim.send_write(s, t, 1));
    end
  endfunction

  initial begin
    traffic_on = 1'b0;
    forever begin
      @(posedge clk_core);
      if (traffic_on && rst_core_n) begin
        for (int s = 0; s < 4; s++) begin
          if (stim.stream[s].size() < 6 && stim.chance(traffic_load)) random_packet(s);
        end
      end
      for (int i = hold_ids.size() - 1; i >= 0; i--) begin
        if (hold_until[i] <= cyc) begin
          m.pkts[hold_ids[i]].hold_ack = 1'b0;
          hold_ids.delete(i);
          hold_until.delete(i);
        end
      end
    end
  end

  function automatic void release_all_holds();
    foreach (m.pkts[i]) m.pkts[i].hold_ack = 1'b0;
    hold_ids.delete();
    hold_until.delete();
  endfunction

  function automatic void calm();
    hdr_gap        = 0;
    beat_gap       = 0;
    out_hdr_stall  = 0;
    out_beat_stall = 0;
    rel_stall      = 0;
    ack_delay_max  = 2;
    ack_shuffle    = 1'b0;
    tx_stall       = 0;
    tx_block       = 1'b0;
    sib_delay_max  = 4;
    sib_silent     = 1'b0;
    sib_paced      = 1'b0;
    np_random      = 1'b0;
    np_toggle      = 0;
    np_force       = '{1'b0, 1'b0, 1'b0, 1'b0};
    hdr_block      = '{1'b0, 1'b0, 1'b0, 1'b0};
    runahead       = 1;
    cpl_data_first = 50;
    traffic_on     = 1'b0;
    hold_share     = 0;
    sibling_share  = 0;
    bad_headers    = 1'b0;
  endfunction

  function automatic void stormy();
    hdr_gap        = 20;
    beat_gap       = 15;
    out_hdr_stall  = 20;
    out_beat_stall = 20;
    rel_stall      = 15;
    ack_delay_max  = 30;
    ack_shuffle    = 1'b1;
    tx_stall       = 20;
    sib_delay_max  = 40;
    np_random      = 1'b1;
    np_toggle      = 3;
    runahead       = stim.rnd(3);
    traffic_load   = 70;
    sibling_share  = 8;
    hold_share     = 2;
    bad_headers    = 1'b1;
  endfunction

  // ----------------------------------------------------------------------------
  // Sustained workload and throughput figure
  // ----------------------------------------------------------------------------
  task automatic test_workload();
    longint next_cpl[4];
    longint window_start;
    longint start_beats[4];
    longint start_idle[4];
    longint start_refused[4];
    longint start_header[4];
    longint window;
    real    lowest;
    calm();
    program_standard(2);
    runahead       = 6;
    ack_delay_max  = 0;
    cpl_data_first = 100;
    if ($value$plusargs("runahead=%d", runahead)) $display("bench: beats run %0d packets ahead of headers", runahead);
    for (int s = 0; s < 4; s++) next_cpl[s] = cyc + 100 + 13 * s;
    if ($test$plusargs("writes_only")) begin
      for (int s = 0; s < 4; s++) next_cpl[s] = 64'h7FFF_FFFF_FFFF;
    end
    window       = 2000;
    window_start = cyc + 400;
    for (int k = 0; k < 2600; k++) begin
      for (int s = 0; s < 4; s++) begin
        while (stim.stream[s].size() < 6) begin
          if (cyc >= next_cpl[s]) begin
            void'(stim.send_cpl(s, (s + 1) % 4, 1));
            next_cpl[s] += 52;
          end else begin
            void'(stim.send_write(s, (s + 1) % 4, 1));
          end
        end
      end
      if (cyc == window_start) begin
        for (int s = 0; s < 4; s++) begin
          start_beats[s]   = beats_accepted[s];
          start_idle[s]    = beat_idle[s];
          start_refused[s] = beat_refused[s];
          start_header[s]  = header_refused[s];
        end
      end
      if (cyc == window_start + window) begin
        lowest = 1.0e9;
        for (int s = 0; s < 4; s++) begin
          real gbps;
          gbps = real'(beats_accepted[s] - start_beats[s]) * 32.0 / (real'(window) * period_ns);
          $display("bench: segment %0d accepted %0d beats in %0d cycles, %0.2f GB/s (beat idle %0d, beat refused %0d, header refused %0d, acknowledgement refused %0d, %0d waiting)",
                   s, beats_accepted[s] - start_beats[s], window, gbps, beat_idle[s] - start_idle[s],
                   beat_refused[s] - start_refused[s], header_refused[s] - start_header[s], ack_refused[s],
                   sb.ack_pending[s].size());
          if (gbps < lowest) lowest = gbps;
        end
        $display("FIGURE segment_gbps %0.2f", lowest);
      end
      cycles(1);
    end
    wait_quiet(2000, "the sustained workload");
    case_release_burst(0);
    case_release_burst(1);
    case_completion_stream(0);
    case_completion_stream(1);
    case_sibling_ack_stream();
  endtask

  // ----------------------------------------------------------------------------
  // Completion release and completion-only rate
  // ----------------------------------------------------------------------------
  // 40 completions of segment 0 freed by one acknowledgement, to two idle egresses
  task automatic case_release_burst(int beats);
    int     w;
    int     ids[40];
    longint first_rel;
    longint last_rel;
    longint first_out;
    longint last_out;
    string  what;
    what = (beats > 0) ? "release burst of CplD" : "release burst of Cpl";
    w = stim.send_write(1, 2, 1, 1'b0, 1'b1);
    wait_delivered(w);
    foreach (ids[k]) ids[k] = stim.send_cpl(0, 2 + k % 2, beats);
    wait_accepted(ids[39], 200);
    cycles(20);
    foreach (ids[k]) check_held(ids[k], what);
    release_ack(w, cyc + 2);
    foreach (ids[k]) wait_delivered(ids[k], 200);

    first_rel = m.pkts[ids[0]].rel_valid;
    last_rel  = first_rel;
    first_out = m.pkts[ids[0]].delivered;
    last_out  = first_out;
    foreach (ids[k]) begin
      if (m.pkts[ids[k]].rel_valid < first_rel) first_rel = m.pkts[ids[k]].rel_valid;
      if (m.pkts[ids[k]].rel_valid > last_rel)  last_rel  = m.pkts[ids[k]].rel_valid;
      if (m.pkts[ids[k]].delivered < first_out) first_out = m.pkts[ids[k]].delivered;
      if (m.pkts[ids[k]].delivered > last_out)  last_out  = m.pkts[ids[k]].delivered;
    end
    $display("bench: %s: 40 releases in %0d cycles (%0.2f a cycle), 40 headers out in %0d cycles", what,
             last_rel - first_rel + 1, 40.0 / real'(last_rel - first_rel + 1), last_out - first_out + 1);
    if (last_rel - first_rel > 39) begin
      m.fail($sformatf("%s: 40 completions freed by one acknowledgement released over cycles %0d to %0d, not one a cycle",
                       what, first_rel, last_rel));
    end
    if (last_out - first_out > 39) begin
      m.fail($sformatf("%s: 40 released completions left their egresses over cycles %0d to %0d, not one a cycle",
                       what, first_out, last_out));
    end
    wait_quiet(1000, what);
  endtask

  // every segment sends completions to the next one and nothing else
  task automatic case_completion_stream(int beats);
    longint window;
    longint start_headers[4];
    longint start_beats[4];
    int     stopped[4];
    string  what;
    what   = (beats > 0) ? "CplD stream" : "Cpl stream";
    window = 1000;
    for (int k = 0; k < 300 + window; k++) begin
      for (int s = 0; s < 4; s++) begin
        while (stim.stream[s].size() < 6) void'(stim.send_cpl(s, (s + 1) % 4, beats));
      end
      if (k == 300) begin
        for (int s = 0; s < 4; s++) begin
          start_headers[s] = headers_accepted[s];
          start_beats[s]   = beats_accepted[s];
          stopped[s]       = 0;
        end
      end
      cycles(1);
      if (k >= 300) begin
        for (int s = 0; s < 4; s++) if (cpl_stop[s]) stopped[s]++;
      end
    end

    for (int s = 0; s < 4; s++) begin
      longint headers;
      longint moved;
      headers = headers_accepted[s] - start_headers[s];
      moved   = beats_accepted[s] - start_beats[s];
      $display("bench: %s: segment %0d took %0d headers and %0d beats in %0d cycles (%0.2f headers a cycle), cpl_stop high in %0d cycles",
               what, s, headers, moved, window, real'(headers) / real'(window), stopped[s]);
      if (headers < window || (beats > 0 && moved < window)) begin
        m.fail($sformatf("%s: segment %0d took %0d headers and %0d beats in %0d cycles, not one a cycle", what, s,
                         headers, moved, window));
      end
    end
    wait_quiet(2000, what);
  endtask

  // ----------------------------------------------------------------------------
  // Acknowledgements from the sibling at the die-link egress rate
  // ----------------------------------------------------------------------------
  // Segments 1 to 3 write outside every window, so egress 0 sends the sibling
  // one write a cycle. The paced sibling returns each acknowledgement as a
  // message of its own, one a cycle, and d2d_rx must keep up with the egress.
  localparam int STREAM_WRITES = 2000;

  task automatic case_sibling_ack_stream();
    int     ids[$];
    int     fifo_worst;
    int     due_worst;
    int     taken;
    int     mark;
    longint first;
    longint last;
    real    write_rate;
    real    ack_rate;
    string  what;
    what = "writes for the sibling at one a cycle";
    cfg_write('h001, 32'd0);
    mark       = rx_taken.size();
    fifo_worst = 0;
    due_worst  = 0;
    sib_paced  = 1'b1;
    while (ids.size() < STREAM_WRITES) begin
      for (int s = 1; s < 4; s++) begin
        while (stim.stream[s].size() < 4 && ids.size() < STREAM_WRITES) ids.push_back(stim.send_write(s, -1, 1));
      end
      cycles(1);
      if (sib_fifo.size() > fifo_worst) fifo_worst = sib_fifo.size();
      if (sib_fifo.size() + sb.sib_pending.size() > due_worst) due_worst = sib_fifo.size() + sb.sib_pending.size();
    end
    foreach (ids[i]) wait_delivered(ids[i], 200);
    first = m.pkts[ids[0]].delivered;
    last  = first;
    foreach (ids[i]) begin
      if (m.pkts[ids[i]].delivered < first) first = m.pkts[ids[i]].delivered;
      if (m.pkts[ids[i]].delivered > last)  last  = m.pkts[ids[i]].delivered;
    end
    taken = 0;
    for (int i = mark; i < rx_taken.size(); i++) if (rx_taken[i] >= first && rx_taken[i] <= last) taken++;
    write_rate = real'(STREAM_WRITES) / real'(last - first + 1);
    ack_rate   = real'(taken) / real'(last - first + 1);
    $display("bench: %s: %0d writes left egress 0 in cycles %0d to %0d (%0.2f a cycle), d2d_rx took %0d acknowledgements meanwhile (%0.2f a cycle), at most %0d messages in the sibling's FIFO and %0d acknowledgements waiting there",
             what, STREAM_WRITES, first, last, write_rate, taken, ack_rate, fifo_worst, due_worst);
    if (ack_rate < 0.95 * write_rate || fifo_worst > 4) begin
      m.fail($sformatf("%s: d2d_rx took %0.2f acknowledgements a cycle against %0.2f writes, with up to %0d messages waiting in the sibling's FIFO",
                       what, ack_rate, write_rate, fifo_worst));
    end
    wait_quiet(3000, what);
    sib_paced = 1'b0;
    cfg_write('h001, 32'd2);
  endtask

  // ----------------------------------------------------------------------------
  // Directed cases of the plan review and its second round
  // ----------------------------------------------------------------------------
  task automatic case_r1();
    int w;
    int c;
    int c2;
    int w3;
    int ca;
    int cb;
    // segment 3 never wrote, segment 1 holds an unacknowledged write
    w = stim.send_write(1, 2, 1, 1'b0, 1'b1);
    wait_delivered(w);
    c = stim.send_cpl(0, 1, 1);
    wait_accepted(c);
    cycles(30);
    check_held(c, "R1");
    release_ack(w, cyc + 2);
    wait_released(c, 100);
    check_release_within(c, m.pkts[w].acked, 8, "R1");
    c2 = stim.send_cpl(3, 0, 0);
    wait_released(c2, 100);
    wait_quiet(500, "R1");

    // empty open epoch after a close: the field falls back to the closed one
    w3 = stim.send_write(3, 0, 1, 1'b0, 1'b1);
    wait_delivered(w3);
    ca = stim.send_cpl(0, 2, 0);
    wait_accepted(ca);
    cycles(12);
    cb = stim.send_cpl(1, 2, 0);
    wait_accepted(cb);
    cycles(30);
    check_held(ca, "R1 closed epoch");
    check_held(cb, "R1 empty open epoch");
    release_ack(w3, cyc + 2);
    wait_released(cb, 100);
    wait_quiet(500, "R1 closed epoch");
  endtask

  // a write tagged in the cycle its epoch closes
  task automatic case_r2();
    for (int d = -3; d <= 3; d++) begin
      int     pre;
      int     edge_write;
      int     c;
      longint at;
      pre = stim.send_write(0, 1, 1);
      wait_delivered(pre);
      cycles(4);
      at = cyc + 10;
      edge_write = stim.send_write(0, 1, 1, 1'b0, 1'b1);
      m.pkts[edge_write].not_before = at + d;
      c = stim.send_cpl(2, 3, 0);
      m.pkts[c].not_before = at;
      wait_accepted(c);
      wait_delivered(edge_write);
      cycles(30);
      if (m.pkts[edge_write].epoch == m.pkts[pre].epoch || m.pkts[edge_write].accepted < m.pkts[c].accepted) begin
        check_held(c, $sformatf("R2 offset %0d", d));
      end
      release_ack(edge_write, cyc + 1);
      wait_quiet(500, "R2");
    end
  endtask

  // released completion data while posted writes head for the same egress
  task automatic case_r3();
    out_beat_stall = 30;
    for (int k = 0; k < 40; k++) begin
      void'(stim.send_write(0, 1, 4));
      if (k % 4 == 1) void'(stim.send_cpl(0, 1, 3));
      if (k % 5 == 2) void'(stim.send_cpl(2, 1, 2));
      void'(stim.send_write(2, 1, 3));
    end
    wait_quiet(3000, "R3");
    out_beat_stall = 0;
  endtask

  // in-order acknowledgements at full rate, a completion every 50 cycles
  task automatic case_r4();
    ack_delay_max = 0;
    for (int k = 0; k < 600; k++) begin
      while (stim.stream[0].size() < 4) void'(stim.send_write(0, 1, 1));
      if (k % 50 == 10) void'(stim.send_cpl(2, 3, 1));
      cycles(1);
    end
    wait_quiet(1000, "R4");
    ack_delay_max = 2;
  endtask

  // two ports acknowledge the same epoch in one cycle
  task automatic case_r5();
    int     w1;
    int     w2;
    int     c;
    longint at;
    w1 = stim.send_write(0, 1, 1, 1'b0, 1'b1);
    w2 = stim.send_write(0, 2, 1, 1'b0, 1'b1);
    wait_delivered(w1);
    wait_delivered(w2);
    c = stim.send_cpl(3, 0, 0);
    wait_accepted(c);
    cycles(20);
    check_held(c, "R5");
    at = cyc + 3;
    release_ack(w1, at);
    release_ack(w2, at);
    wait_released(c, 100);
    if (m.pkts[w1].acked != m.pkts[w2].acked) begin
      m.fail($sformatf("R5: acknowledgements not taken in one cycle (%0d, %0d)", m.pkts[w1].acked, m.pkts[w2].acked));
    end
    check_release_within(c, m.pkts[w2].acked, 8, "R5");
    wait_quiet(500, "R5");
  endtask

  // last acknowledgements of three epochs collide at tracker 0
  task automatic case_r6();
    int     guard;
    int     wa;
    int     wb;
    int     wc;
    int     ca;
    int     cb;
    int     cc;
    longint at;
    int     w;
    int     c;
    guard = 0;
    do begin
      w = stim.send_write(0, 1, 1);
      wait_delivered(w);
      c = stim.send_cpl(1, 3, 0);
      wait_released(c, 200);
      guard++;
    end while (m.pkts[w].epoch != 39 && guard < 140);
    wait_quiet(500, "R6 preamble");
    wa = stim.send_write(0, 1, 1, 1'b0, 1'b1);
    wait_delivered(wa);
    ca = stim.send_cpl(1, 3, 0);
    wait_accepted(ca);
    cycles(12);
    wb = stim.send_write(0, 2, 1, 1'b0, 1'b1);
    wait_delivered(wb);
    cb = stim.send_cpl(2, 3, 0);
    wait_accepted(cb);
    cycles(12);
    wc = stim.send_write(0, 3, 1, 1'b0, 1'b1);
    wait_delivered(wc);
    cc = stim.send_cpl(3, 1, 0);
    wait_accepted(cc);
    cycles(20);
    check_held(ca, "R6");
    check_held(cb, "R6");
    check_held(cc, "R6");
    $display("bench: R6 epochs %0d %0d %0d", m.pkts[wa].epoch, m.pkts[wb].epoch, m.pkts[wc].epoch);
    at = cyc + 3;
    release_ack(wa, at);
    release_ack(wb, at);
    release_ack(wc, at);
    wait_released(cc, 100);
    wait_released(ca, 100);
    wait_released(cb, 100);
    check_release_within(ca, at, 8, "R6");
    check_release_within(cb, at, 8, "R6");
    check_release_within(cc, at, 8, "R6");
    wait_quiet(500, "R6");
  endtask

  // e, f, e row updates on consecutive cycles, and the saturated count
  task automatic case_r13();
    int     we[5];
    int     wf[5];
    int     ce;
    int     cf;
    int     cg;
    int     wg;
    longint at;
    for (int k = 0; k < 5; k++) we[k] = stim.send_write(0, 1 + (k % 3), 1, 1'b0, 1'b1);
    wait_delivered(we[4]);
    ce = stim.send_cpl(1, 2, 0);
    wait_accepted(ce);
    cycles(12);
    for (int k = 0; k < 5; k++) wf[k] = stim.send_write(0, 1 + (k % 3), 1, 1'b0, 1'b1);
    wait_delivered(wf[4]);
    cf = stim.send_cpl(2, 3, 0);
    wait_accepted(cf);
    cycles(12);
    wg = stim.send_write(0, 1, 1);
    wait_delivered(wg);
    cg = stim.send_cpl(3, 1, 0);
    wait_accepted(cg);
    cycles(20);
    check_held(ce, "R13");
    check_held(cf, "R13");
    at = cyc + 3;
    for (int k = 0; k < 5; k++) begin
      release_ack(we[k], at + 2 * k);
      release_ack(wf[k], at + 2 * k + 1);
    end
    wait_released(cf, 200);
    check_release_within(ce, at + 8, 8, "R13");
    check_release_within(cf, at + 9, 8, "R13");
    wait_quiet(500, "R13");
  endtask

  // saturated outstanding count: three acknowledgements, then two
  task automatic case_saturated();
    int     w[5];
    int     c;
    longint at;
    for (int k = 0; k < 5; k++) w[k] = stim.send_write(0, 1 + (k % 3), 1, 1'b0, 1'b1);
    wait_delivered(w[4]);
    c = stim.send_cpl(1, 3, 0);
    wait_accepted(c);
    cycles(20);
    check_held(c, "saturated count");
    at = cyc + 3;
    release_ack(w[0], at);
    release_ack(w[1], at);
    release_ack(w[2], at);
    release_ack(w[3], at + 1);
    release_ack(w[4], at + 1);
    wait_released(c, 100);
    check_release_within(c, at + 1, 8, "saturated count");
    wait_quiet(500, "saturated count");

    // and two then three
    for (int k = 0; k < 5; k++) w[k] = stim.send_write(0, 1 + (k % 3), 1, 1'b0, 1'b1);
    wait_delivered(w[4]);
    c = stim.send_cpl(2, 3, 0);
    wait_accepted(c);
    cycles(20);
    at = cyc + 3;
    release_ack(w[0], at);
    release_ack(w[1], at);
    release_ack(w[2], at + 1);
    release_ack(w[3], at + 1);
    release_ack(w[4], at + 1);
    wait_released(c, 100);
    check_release_within(c, at + 1, 8, "saturated count");
    wait_quiet(500, "saturated count");
  endtask

  // the bridge of another segment returns a held acknowledgement
  function automatic void move_ack(int id, int port);
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < sb.ack_pending[t].size(); i++) begin
        if (sb.ack_pending[t][i] == id) begin
          if (ack_cur[t] >= 0) m.fail($sformatf("bench moved acknowledgement %0d while port %0d was busy", id, t));
          sb.ack_pending[t].delete(i);
          sb.ack_pending[port].push_back(id);
          return;
        end
      end
    end
    m.fail($sformatf("bench found no pending acknowledgement of write %0d to move", id));
  endfunction

  // Exact-count flags while three row updates wait, then a count of three.
  // The singles of segment s go to the three other ports in an order set by
  // turn. With own_port, one acknowledgement of the count of three comes
  // back on the port of its own source segment.
  task automatic case_queued_rows(int s = 0, int turn = 0, bit own_port = 1'b0);
    int     single[3];
    int     triple[3];
    int     c[4];
    longint at;
    longint last;
    for (int k = 0; k < 3; k++) begin
      int port;
      port      = (s + 1 + (k + turn) % 3) % 4;
      single[k] = stim.send_write(s, port, 1, 1'b0, 1'b1);
      wait_delivered(single[k]);
      c[k] = stim.send_cpl(port, (k == 0) ? (port + 1) % 4 : s, 0);
      wait_accepted(c[k]);
      cycles(12);
    end
    for (int k = 0; k < 3; k++) triple[k] = stim.send_write(s, (s + 1 + k) % 4, 1, 1'b0, 1'b1);
    for (int k = 0; k < 3; k++) wait_delivered(triple[k]);
    if (own_port) move_ack(triple[turn], s);
    c[3] = stim.send_cpl(s, (s + 1) % 4, 0);
    wait_accepted(c[3]);
    cycles(20);
    foreach (c[k]) check_held(c[k], $sformatf("queued row updates at segment %0d", s));
    at = cyc + 3;
    for (int k = 0; k < 3; k++) begin
      release_ack(single[k], at);
      release_ack(triple[k], at + 1);
    end
    wait_released(c[3], 100);
    last = 0;
    for (int k = 0; k < 3; k++) if (m.pkts[triple[k]].acked > last) last = m.pkts[triple[k]].acked;
    for (int k = 0; k < 3; k++) check_release_within(c[k], m.pkts[single[k]].acked, 8, $sformatf("queued row updates at segment %0d", s));
    // the count of three is served from the port registers, one cycle
    // inside the bound
    check_release_within(c[3], last, 7, $sformatf("queued row updates at segment %0d, turn %0d", s, turn));
    wait_quiet(500, "queued row updates");
  endtask

  // Concentrator priority at tracker s, port p. Epochs a to e close in
  // turn: a holds two writes, b to e three each. In consecutive cycles:
  //   0  b on the other ports, the first of a on p, stored
  //   1  c on the other ports, the last of a on p behind its head
  //   2  d on the other ports, the first of e on p, stored
  //   3  the rest of e on two other ports, with the head of e on p
  // Each count of three is served from its port registers in its own cycle,
  // e's head with it, so each must release within 7 cycles. A count of
  // three that loses a cycle to the exact count of a misses the 7.
  task automatic case_priority_epochs(int s, int p);
    int     q[3];
    int     w[5][3];
    int     c[5];
    int     ports[5][3];
    int     sizes[5];
    int     slot;
    longint base;
    longint at;
    longint last[5];
    string  what;
    what = $sformatf("count of three first at tracker %0d, port %0d", s, p);
    slot = 0;
    for (int t = 0; t < 4; t++) if (t != p) q[slot++] = t;
    sizes = '{2, 3, 3, 3, 3};
    ports[0] = '{p, p, 0};
    for (int r = 1; r < 4; r++) ports[r] = q;
    ports[4] = '{p, q[0], q[1]};

    // one closed epoch each, writes to the port that acknowledges them
    base = cyc + 2;
    for (int r = 0; r < 5; r++) begin
      for (int k = 0; k < sizes[r]; k++) begin
        w[r][k] = stim.send_write(s, (ports[r][k] == s) ? (s + 1) % 4 : ports[r][k], 1, 1'b0, 1'b1);
        m.pkts[w[r][k]].not_before = base + 8 * r + k;
      end
      c[r] = stim.send_cpl((s + r) % 4, (s + r + 1) % 4, 0);
      m.pkts[c[r]].not_before = base + 8 * r + 4;
    end
    for (int r = 0; r < 5; r++) begin
      for (int k = 0; k < sizes[r]; k++) wait_delivered(w[r][k]);
      wait_accepted(c[r]);
    end
    for (int r = 0; r < 5; r++) begin
      if (m.pkts[w[r][0]].epoch != (m.pkts[w[0][0]].epoch + r) % 128 ||
          m.pkts[w[r][sizes[r] - 1]].epoch != m.pkts[w[r][0]].epoch) begin
        m.fail($sformatf("%s: writes of epoch %0d tagged %0d to %0d", what, r, m.pkts[w[r][0]].epoch,
                         m.pkts[w[r][sizes[r] - 1]].epoch));
      end
    end
    for (int r = 0; r < 5; r++) begin
      for (int k = 0; k < sizes[r]; k++) if (ports[r][k] == s) move_ack(w[r][k], s);
    end
    cycles(16);
    foreach (c[r]) check_held(c[r], what);

    at = cyc + 3;
    for (int r = 0; r < 5; r++) begin
      for (int k = 0; k < sizes[r]; k++) begin
        longint when;
        case (r)
          0:       when = at + k;
          4:       when = (k == 0) ? at + 2 : at + 3;
          default: when = at + r - 1;
        endcase
        release_ack(w[r][k], when);
      end
    end
    foreach (c[r]) wait_released(c[r], 100);
    for (int r = 0; r < 5; r++) begin
      last[r] = 0;
      for (int k = 0; k < sizes[r]; k++) if (m.pkts[w[r][k]].acked > last[r]) last[r] = m.pkts[w[r][k]].acked;
    end
    if (m.pkts[w[0][0]].acked != at || last[1] != at || last[4] != at + 3) begin
      m.fail($sformatf("%s: acknowledgements taken at cycles %0d, %0d and %0d, not %0d, %0d and %0d", what,
                       m.pkts[w[0][0]].acked, last[1], last[4], at, at, at + 3));
    end
    check_release_within(c[0], last[0], 8, what);
    for (int r = 1; r < 5; r++) check_release_within(c[r], last[r], 7, what);
    wait_quiet(500, what);
  endtask

  // A stored count of three at the head of queue p against a newer count of
  // three arriving behind it on the same port. Epochs d, e and f close in
  // turn with three writes each, and in consecutive cycles:
  //   0  two of e on other ports, served
  //   1  d on the other ports, the last of e on p, stored
  //   2  the first of f on p
  // The head must be offered ahead of the arrival, so e's completion, which
  // does not wait for f, releases within 8 cycles of its last
  // acknowledgement. The rest of f follows much later.
  task automatic case_head_before_arrival(int s, int p);
    int     q[3];
    int     w[3][3];
    int     c[3];
    int     ports[3][3];
    int     slot;
    longint base;
    longint at;
    longint last;
    string  what;
    what = $sformatf("stored count of three ahead of an arrival at tracker %0d, port %0d", s, p);
    slot = 0;
    for (int t = 0; t < 4; t++) if (t != p) q[slot++] = t;
    ports[0] = q;
    ports[1] = '{q[0], q[1], p};
    ports[2] = '{p, q[0], q[1]};

    base = cyc + 2;
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 3; k++) begin
        w[r][k] = stim.send_write(s, (ports[r][k] == s) ? (s + 1) % 4 : ports[r][k], 1, 1'b0, 1'b1);
        m.pkts[w[r][k]].not_before = base + 8 * r + k;
      end
      c[r] = stim.send_cpl((s + r) % 4, (s + r + 1) % 4, 0);
      m.pkts[c[r]].not_before = base + 8 * r + 4;
    end
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 3; k++) wait_delivered(w[r][k]);
      wait_accepted(c[r]);
    end
    for (int r = 0; r < 3; r++) begin
      if (m.pkts[w[r][0]].epoch != (m.pkts[w[0][0]].epoch + r) % 128 || m.pkts[w[r][2]].epoch != m.pkts[w[r][0]].epoch) begin
        m.fail($sformatf("%s: writes of epoch %0d tagged %0d to %0d", what, r, m.pkts[w[r][0]].epoch, m.pkts[w[r][2]].epoch));
      end
    end
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 3; k++) if (ports[r][k] == s) move_ack(w[r][k], s);
    end
    cycles(16);
    foreach (c[r]) check_held(c[r], what);

    at = cyc + 3;
    release_ack(w[1][0], at);
    release_ack(w[1][1], at);
    for (int k = 0; k < 3; k++) release_ack(w[0][k], at + 1);
    release_ack(w[1][2], at + 1);
    release_ack(w[2][0], at + 2);
    release_ack(w[2][1], at + 40);
    release_ack(w[2][2], at + 40);
    wait_released(c[1], 100);
    if (m.pkts[w[1][2]].acked != at + 1 || m.pkts[w[0][2]].acked != at + 1 || m.pkts[w[2][0]].acked != at + 2) begin
      m.fail($sformatf("%s: acknowledgements taken at cycles %0d, %0d and %0d, not %0d, %0d and %0d", what,
                       m.pkts[w[1][2]].acked, m.pkts[w[0][2]].acked, m.pkts[w[2][0]].acked, at + 1, at + 1, at + 2));
    end
    last = at + 1;
    check_release_within(c[1], last, 8, $sformatf("%s, epoch %0d", what, m.pkts[w[1][0]].epoch));
    wait_quiet(500, what);
  endtask

  // every port queue of every tracker, e stepping by three over a lap
  task automatic case_head_sweep();
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        for (int lap = 0; lap < 43; lap++) case_head_before_arrival(s, p);
      end
    end
  endtask

  // every port queue of every tracker, with both flagged epochs over a lap
  task automatic case_priority_sweep();
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        for (int lap = 0; lap < 26; lap++) case_priority_epochs(s, p);
      end
    end
  endtask

  // the same at every tracker, with the waiting heads on every port and
  // over a full lap of epoch numbers
  task automatic case_queued_rows_sweep();
    logic [31:0] v;
    int          st;
    cfg_read('h024, v, st);
    for (int s = 0; s < 4; s++) begin
      for (int lap = 0; lap < 32; lap++) case_queued_rows(s, lap % 3, 1'b1);
    end

    // every acknowledgement matched a count, and each lowered it once
    cycles(10);
    cfg_read('h024, v, st);
    if (v[23:16] != 8'd0) m.fail($sformatf("queued row updates: ERRORS reads %h with every acknowledgement matched", v));
  endtask

  // old-generation acknowledgements right behind a received link reset
  task automatic case_link_reset_burst();
    int          w[4];
    int          c;
    logic [11:0] slot[4];
    logic [11:0] none[4];
    logic [31:0] v;
    int          st;
    for (int k = 0; k < 4; k++) w[k] = stim.send_write(k % 2, -1, 1, 1'b0, 1'b1);
    for (int k = 0; k < 4; k++) wait_delivered(w[k]);
    c = stim.send_cpl(3, 0, 0);
    wait_accepted(c);
    cycles(20);
    check_held(c, "link reset burst");
    cfg_read('h024, v, st);
    for (int k = 0; k < 4; k++) slot[k] = m.pkts[w[k]].tag;
    none = '{12'h0, 12'h0, 12'h0, 12'h0};
    rx_extra.push_back(m.message(1, 4'b0000, none));
    rx_extra.push_back(m.message(0, 4'b1111, slot));
    while (rx_extra.size() > 0 || rx_busy) cycles(1);
    foreach (w[k]) sibling_acked(w[k], last_rx_transfer);
    wait_released(c, 300);
    cycles(60);
    cfg_read('h024, v, st);
    if (v[15:8] != 8'd4 || v[23:16] != 8'd0) begin
      m.fail($sformatf("link reset burst: ERRORS reads %h, expected 4 discarded and no unmatched acknowledgements", v));
    end
    wait_quiet(1000, "link reset burst");
  endtask

  // a blocked memory read at an egress: writes and completions pass it
  task automatic case_np_passing();
    int  r;
    int  w;
    int  c;
    int  reads[$];
    bit  stopped;
    np_force[1] = 1'b1;
    cycles(4);
    r = stim.send_read(0, 1);
    wait_accepted(r);
    w = stim.send_write(0, 1, 2);
    c = stim.send_cpl(0, 1, 2);
    wait_delivered(w, 200);
    wait_delivered(c, 200);
    cycles(20);
    if (m.pkts[r].delivered >= 0) m.fail("np passing: memory read delivered under segN_out_np_stop");
    stopped = 1'b0;
    for (int k = 0; k < 12; k++) reads.push_back(stim.send_read(0, 1));
    for (int k = 0; k < 20; k++) void'(stim.send_write(0, 1, 1));
    for (int k = 0; k < 200; k++) begin
      if (np_stop[0]) stopped = 1'b1;
      cycles(1);
    end
    if (!stopped) m.fail("np passing: seg0_np_stop never asserted with 13 reads blocked at egress 1");
    np_force[1] = 1'b0;
    wait_quiet(1000, "np passing");
  endtask

  // close pending while a completion enters an empty hold queue
  task automatic case_close_pending();
    for (int d = 0; d <= 8; d++) begin
      int     wa;
      int     c0;
      int     late;
      int     c2;
      longint at;
      wa = stim.send_write(0, 1, 1);
      wait_delivered(wa);
      at = cyc + 6;
      c0 = stim.send_cpl(3, 1, 0);
      m.pkts[c0].not_before = at;
      late = stim.send_write(0, 1, 1, 1'b0, 1'b1);
      m.pkts[late].not_before = at + 1;
      c2 = stim.send_cpl(2, 3, 0);
      m.pkts[c2].not_before = at + 1 + d;
      wait_accepted(c2);
      wait_delivered(late);
      cycles(25);
      if (m.pkts[late].accepted < m.pkts[c2].accepted) check_held(c2, $sformatf("close pending, spacing %0d", d));
      release_ack(late, cyc + 1);
      wait_quiet(500, "close pending");
    end
  endtask

  // link reset both ways: own clk_d2d reset, and one announced by the sibling
  task automatic case_link_reset(bit own);
    int          w[6];
    int          c;
    int          c_after;
    int          w_after;
    logic [31:0] v;
    int          st;
    longint      base;
    logic [11:0] none[4];
    tx_block = 1'b1;
    for (int k = 0; k < 6; k++) w[k] = stim.send_write(k % 2, -1, 1, 1'b0, 1'b1);
    for (int k = 0; k < 4; k++) void'(stim.send_write(2, (k % 2) ? 3 : 1, 1, 1'b1));
    for (int k = 0; k < 6; k++) wait_delivered(w[k]);
    c = stim.send_cpl(3, 0, 0);
    wait_accepted(c);
    cycles(20);
    check_held(c, "link reset");

    // The sibling answers the link reset only once it has acknowledged every
    // write, and segment 0 is closed until then, so ERRORS is cleared here.
    cfg_read('h024, v, st);

    // sibling acknowledges two of them before the reset, the rest after it
    release_ack(w[0], cyc);
    release_ack(w[1], cyc);
    cycles(10);
    if (own) begin
      start_d2d_reset(18);
      wait_d2d_reset_end();
    end else begin
      none = '{12'h0, 12'h0, 12'h0, 12'h0};
      rx_extra.push_back(m.message(1, 4'b0000, none));
      while (rx_extra.size() > 0 || rx_busy) cycles(1);
    end
    cycles(4);
    tx_block = 1'b0;
    cycles(300);
    check_held(c, "link reset");

    // Old-generation acknowledgements after the reset are discarded and
    // counted, and the sibling's done that follows them frees the completion.
    for (int k = 2; k < 6; k++) release_ack(w[k], cyc);
    wait_released(c, 300);
    cycles(60);
    w_after = stim.send_write(0, -1, 1, 1'b0, 1'b1);
    wait_delivered(w_after);
    c_after = stim.send_cpl(1, 3, 0);
    wait_accepted(c_after);
    cycles(30);
    check_held(c_after, "link reset, new generation");
    release_ack(w_after, cyc + 1);
    wait_quiet(1000, own ? "own link reset" : "sibling link reset");
    cfg_read('h024, v, st);
    if (v[15:8] != 8'd4) m.fail($sformatf("%s link reset: ERRORS reads %h, expected 4 discarded acknowledgements",
                                          own ? "own" : "sibling", v));
  endtask

  // a read waits for every posted write ahead of it at its input, whether
  // the write still waits for its beat or sits at another egress port.
  // Three reads per pair move the side-queue slot on by three each time,
  // so every slot meets every pair of egresses.
  task automatic case_read_behind_write();
    for (int held_at_port = 0; held_at_port < 2; held_at_port++) begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 1; k < 4; k++) begin
          for (int j = 1; j < 4; j++) begin
            int w;
            int r[3];
            int e;
            int f;
            e = (s + k) % 4;
            f = (s + j) % 4;
            if (held_at_port == 0 || e != f) begin
              if (held_at_port == 1) hdr_block[e] = 1'b1;
              else                   beat_gap     = 100;
              w = stim.send_write(s, e, 1);
              if (held_at_port == 1) begin
                wait_accepted(w);
                cycles(8);
              end
              foreach (r[i]) r[i] = stim.send_read(s, f);
              foreach (r[i]) wait_accepted(r[i]);
              cycles(24);
              foreach (r[i]) begin
                if (m.pkts[r[i]].delivered >= 0) begin
                  m.fail($sformatf("read behind a write: read %0d from segment %0d to egress %0d left ahead of write %0d to egress %0d (%s)",
                                   r[i], s, f, w, e, held_at_port ? "header held at its egress" : "beat held"));
                end
              end
              hdr_block[e] = 1'b0;
              beat_gap     = 0;
              wait_quiet(500, "read behind a write");
            end
          end
        end
      end
    end
  endtask

  // A read with no write ahead of it at its input is eligible at once, so
  // it reaches its idle egress in a few cycles even while another egress
  // takes a header in every cycle. Four reads in turn use every slot of the
  // side queue, for every input and every busy egress.
  task automatic case_read_beside_busy_egress();
    runahead = 6;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        int f;
        int r;
        int last;
        f = 0;
        while (f == s || f == b) f++;
        for (int k = 0; k < 60; k++) begin
          for (int t = 0; t < 4; t++) if (t != s && t != b) last = stim.send_write(t, b, 1);
        end
        cycles(12);
        for (int k = 0; k < 4; k++) begin
          r = stim.send_read(s, f);
          wait_accepted(r);
          wait_delivered(r, 40);
          if (m.pkts[r].delivered - m.pkts[r].accepted > 8) begin
            m.fail($sformatf("read beside a busy egress: read %0d from segment %0d to egress %0d accepted at cycle %0d, delivered at %0d while egress %0d was busy",
                             r, s, f, m.pkts[r].accepted, m.pkts[r].delivered, b));
          end
        end
        if (m.pkts[last].delivered >= 0) begin
          m.fail($sformatf("read beside a busy egress: the stream to egress %0d ended before the reads of segment %0d", b, s));
        end
        wait_quiet(1000, "read beside a busy egress");
      end
    end
    runahead = 1;
  endtask

  // every start position of the retire find-first, at every segment
  task automatic case_epoch_sweep();
    logic [31:0] v;
    int          st;
    int          w[4];
    int          c;
    longint      last;
    for (int k = 0; k < 128; k++) begin
      for (int s = 0; s < 4; s++) w[s] = stim.send_write(s, (s + 1 + k % 3) % 4, 1, 1'b0, 1'b1);
      for (int s = 0; s < 4; s++) wait_delivered(w[s]);
      c = stim.send_cpl(k % 4, (k + 2) % 4, 0);
      wait_accepted(c);
      cycles(6);
      for (int s = 0; s < 4; s++) begin
        cfg_read('h20 + s, v, st);
        if (v[14:8] != 7'(m.pkts[w[s]].epoch) || v[6:0] != 7'(m.pkts[w[s]].epoch + 1)) begin
          m.fail($sformatf("epoch sweep: STATUS_%0d reads %h with write %0d held in epoch %0d", s, v, w[s],
                           m.pkts[w[s]].epoch));
        end
      end
      check_held(c, "epoch sweep");
      for (int s = 0; s < 4; s++) release_ack(w[s], cyc + 1);
      wait_released(c, 100);
      last = 0;
      for (int s = 0; s < 4; s++) if (m.pkts[w[s]].acked > last) last = m.pkts[w[s]].acked;
      check_release_within(c, last, 8, "epoch sweep");
      wait_quiet(300, "epoch sweep");
    end
  endtask

  // every segment brought to one current epoch
  task automatic align_epochs();
    logic [31:0] v;
    int          st;
    int          now[4];
    int          need[4];
    int          target;
    int          best;
    for (int t = 0; t < 4; t++) begin
      cfg_read('h20 + t, v, st);
      now[t] = v[6:0];
    end
    best   = 128;
    target = now[0];
    for (int t = 0; t < 4; t++) begin
      int worst;
      worst = 0;
      for (int u = 0; u < 4; u++) begin
        if ((now[t] - now[u] + 128) % 128 > worst) worst = (now[t] - now[u] + 128) % 128;
      end
      if (worst < best) begin
        best   = worst;
        target = now[t];
      end
    end
    for (int u = 0; u < 4; u++) need[u] = (target - now[u] + 128) % 128;
    for (int step = 0; step < best; step++) begin
      int w[$];
      int c;
      for (int u = 0; u < 4; u++) begin
        if (need[u] > step) w.push_back(stim.send_write(u, (u + 1) % 4, 1));
      end
      foreach (w[i]) wait_delivered(w[i]);
      c = stim.send_cpl(0, 1, 0);
      wait_released(c, 200);
    end
    wait_quiet(500, "epoch alignment");
    for (int t = 0; t < 4; t++) begin
      cfg_read('h20 + t, v, st);
      if (v[6:0] != 7'(target)) m.fail($sformatf("epoch alignment: STATUS_%0d reads %h, expected epoch %0d", t, v, target));
    end
  endtask

  // acknowledgements of a message that the bench built, recorded as rx_transfer does
  function automatic void sibling_acked(int id, longint at);
    for (int j = 0; j < sb.sib_pending.size(); j++) begin
      if (sb.sib_pending[j] == id) begin
        sb.sib_pending.delete(j);
        break;
      end
    end
    m.pkts[id].hold_ack = 1'b0;
    sb.ack_given(id, at, 1'b1);
  endfunction

  // sibling acknowledgements of every segment in every slot, one epoch number
  task automatic case_sibling_slots();
    logic [31:0] v;
    int          st;
    align_epochs();
    cfg_read('h024, v, st);
    for (int r = 0; r < 4; r++) begin
      int          sib[4];
      int          port[4];
      int          c;
      logic [11:0] slot[4];
      // two writes per epoch keep every count exact
      for (int s = 0; s < 4; s++) begin
        sib[s]  = stim.send_write(s, -1, 1, 1'b0, 1'b1);
        port[s] = stim.send_write(s, (s + 1 + r % 3) % 4, 1, 1'b0, 1'b1);
      end
      foreach (sib[s]) wait_delivered(sib[s]);
      foreach (port[k]) wait_delivered(port[k]);
      for (int s = 1; s < 4; s++) begin
        if (m.pkts[sib[s]].epoch != m.pkts[sib[0]].epoch) begin
          m.fail($sformatf("sibling slots: segment %0d tags epoch %0d, segment 0 epoch %0d", s, m.pkts[sib[s]].epoch,
                           m.pkts[sib[0]].epoch));
        end
      end
      c = stim.send_cpl(r, (r + 1) % 4, 0);
      wait_accepted(c);
      cycles(10);
      for (int s = 0; s < 4; s++) slot[(s + r) % 4] = m.pkts[sib[s]].tag;
      rx_extra.push_back(m.message(0, 4'b1111, slot));
      while (rx_extra.size() > 0 || rx_busy) cycles(1);
      foreach (sib[s]) sibling_acked(sib[s], last_rx_transfer);
      cycles(30);
      check_held(c, $sformatf("sibling slots, rotation %0d", r));
      foreach (port[k]) release_ack(port[k], cyc + 1);
      wait_released(c, 100);
      wait_quiet(500, "sibling slots");
      cfg_read('h024, v, st);
      if (v[23:16] != 8'd0) m.fail($sformatf("sibling slots, rotation %0d: ERRORS reads %h", r, v));
    end
  endtask

  // e, f, e row updates from sibling-die acknowledgements at every tracker,
  // one message per acknowledgement and back to back
  task automatic case_r13_messages();
    for (int s = 0; s < 4; s++) begin
      int          we[5];
      int          wf[5];
      int          ce;
      int          cf;
      int          mark;
      logic [11:0] slot[4];
      for (int k = 0; k < 5; k++) we[k] = stim.send_write(s, -1, 1, 1'b0, 1'b1);
      foreach (we[k]) wait_delivered(we[k]);
      ce = stim.send_cpl((s + 1) % 4, (s + 2) % 4, 0);
      wait_accepted(ce);
      cycles(12);
      for (int k = 0; k < 5; k++) wf[k] = stim.send_write(s, -1, 1, 1'b0, 1'b1);
      foreach (wf[k]) wait_delivered(wf[k]);
      cf = stim.send_cpl((s + 2) % 4, (s + 3) % 4, 0);
      wait_accepted(cf);
      cycles(20);
      check_held(ce, $sformatf("R13 through the message port at segment %0d", s));
      check_held(cf, $sformatf("R13 through the message port at segment %0d", s));

      mark = rx_taken.size();
      for (int k = 0; k < 10; k++) begin
        slot         = '{12'h0, 12'h0, 12'h0, 12'h0};
        slot[k % 4]  = m.pkts[(k % 2) ? wf[k / 2] : we[k / 2]].tag;
        rx_extra.push_back(m.message(0, 4'(1 << (k % 4)), slot));
      end
      while (rx_extra.size() > 0 || rx_busy) cycles(1);
      for (int k = 0; k < 10; k++) sibling_acked((k % 2) ? wf[k / 2] : we[k / 2], rx_taken[mark + k]);
      wait_released(ce, 200);
      wait_released(cf, 200);
      wait_quiet(500, "R13 through the message port");
    end
  endtask

  // acknowledgements queued at tracker 3 while it walks its closed rows
  task automatic case_walk_queues();
    int          held;
    int          w[$];
    int          c;
    int          n;
    longint      refused;
    bit          waiting;
    logic [11:0] none[4];
    held = stim.send_write(3, 0, 1, 1'b0, 1'b1);
    wait_delivered(held);
    for (int k = 0; k < 60; k++) begin
      int filler;
      filler = stim.send_write(3, k % 3, 1);
      wait_delivered(filler);
      c = stim.send_cpl(k % 3, (k % 3 + 1) % 3, 0);
      wait_accepted(c);
      cycles(4);
    end
    for (int k = 0; k < 36; k++) w.push_back(stim.send_write(3, k % 3, 1, 1'b0, 1'b1));
    foreach (w[k]) wait_delivered(w[k]);
    c = stim.send_cpl(0, 1, 0);
    wait_accepted(c);
    cycles(10);
    refused = ack_refused[0] + ack_refused[1] + ack_refused[2];
    none = '{12'h0, 12'h0, 12'h0, 12'h0};
    rx_extra.push_back(m.message(1, 4'b0000, none));
    while (rx_extra.size() > 0 || rx_busy) cycles(1);
    foreach (w[k]) release_ack(w[k], cyc + 10);
    n       = 0;
    waiting = 1'b1;
    while (waiting && n < 1000) begin
      cycles(1);
      n++;
      waiting = 1'b0;
      foreach (w[k]) if (m.pkts[w[k]].acked < 0) waiting = 1'b1;
    end
    if (waiting) m.fail("walk with queued acknowledgements: acknowledgements not taken within 1000 cycles");
    if (ack_refused[0] + ack_refused[1] + ack_refused[2] == refused) begin
      m.fail("walk with queued acknowledgements: segN_ack_ready never fell while tracker 3 walked its rows");
    end
    cycles(20);
    check_held(c, "walk with queued acknowledgements");
    release_ack(held, cyc + 1);
    wait_quiet(2000, "walk with queued acknowledgements");
  endtask

  // A write to the sibling tagged at each offset from a received link reset
  // (D3). One tagged in the last cycle before the flip carries the old
  // generation, so its acknowledgement is discarded, and the completion
  // behind it must still wait for that acknowledgement and the done.
  // The write comes from the three segments other than the die-link segment,
  // which takes no write for the sibling while the link is quiet. The
  // completion comes through the die-link port, the only one open until the
  // sibling's done, and the done waits for the held acknowledgement.
  task automatic case_late_increment();
    logic [11:0] none[4];
    int          old_generation;
    int          last_old;
    int          link;
    none     = '{12'h0, 12'h0, 12'h0, 12'h0};
    last_old = -1;
    link     = int'(m.die_link);
    for (int offset = 0; offset < 10; offset++) begin
      int     s;
      int     reference;
      int     w;
      int     c;
      longint at;
      s         = (link + 1 + offset % 3) % 4;
      reference = stim.send_write(s, -1, 1);
      wait_quiet(500, "late increment setup");
      old_generation = m.pkts[reference].tag[0];
      rx_extra.push_back(m.message(1, 4'b0000, none));
      while (rx_extra.size() > 0 || rx_busy) cycles(1);
      at = last_rx_transfer;
      w  = stim.send_write(s, -1, 1, 1'b0, 1'b1);
      m.pkts[w].not_before = at + offset;
      wait_delivered(w);
      c = stim.send_cpl(link, s, 0);
      wait_accepted(c);
      if (m.pkts[w].tag[0] == old_generation) last_old = offset;
      cycles(30);
      check_held(c, $sformatf("late increment, offset %0d", offset));
      release_ack(w, cyc + 1);
      wait_released(c, 300);
      wait_quiet(1000, "late increment");
    end
    $display("bench: late increment: writes up to offset %0d carried the old generation", last_old);
    if (last_old < 0 || last_old >= 9) m.fail($sformatf("late increment: the offsets never crossed the generation flip (last old offset %0d)", last_old));
  endtask

  // core reset alone in mid-traffic (R9) and clk_d2d reset alone (R8)
  task automatic case_mid_traffic_resets();
    traffic_load  = 60;
    sibling_share = 15;
    traffic_on    = 1'b1;
    cycles(300);
    traffic_on    = 1'b0;
    tx_block      = 1'b1;
    cycles(10);
    start_d2d_reset(18);
    tx_block      = 1'b0;
    wait_d2d_reset_end();
    wait_quiet(3000, "R8 clk_d2d reset");
    traffic_on = 1'b1;
    cycles(300);
    start_core_reset(16);
    traffic_on = 1'b0;
    wait_core_reset_end();
    cycles(8);
    program_standard(2);
    wait_quiet(3000, "R9 core reset");
    traffic_on = 1'b1;
    cycles(200);
    traffic_on = 1'b0;
    wait_quiet(3000, "R9 traffic after reset");
  endtask

  // ----------------------------------------------------------------------------
  // Back-to-back messages of several epochs of one segment
  // ----------------------------------------------------------------------------
  // Writes of six closed epochs of segment 1 wait at the sibling for their
  // acknowledgements. Its bridges may acknowledge them in any order and on
  // any port, so each of its ports takes one of a different epoch in the
  // same cycle wherever it can. Sixteen such messages fill its transmit
  // FIFO while its d2d_tx_ready is low, and they go out one a cycle once
  // the ready returns. Its ports take four more in every clk_core cycle
  // meanwhile, so twelve further messages follow without a gap. Three
  // younger epochs of segment 1 are acknowledged at ports 0 and 3, the
  // first while the messages arrive, the second just after the last one is
  // taken and the third long after, and epochs of segments 0 and 3 at their
  // own ports. The release-bound check must measure every completion
  // between segments that waits on them.
  localparam int STREAM_EPOCHS = 6;
  localparam int YOUNG_EPOCHS  = 3;
  localparam int SIBLING_FIFO  = 16;

  // Fixed rows, because this simulator loses entries of an array of queues
  // pushed inside a loop.
  int          stream_ids[STREAM_EPOCHS][32];
  int          stream_sent[STREAM_EPOCHS];
  int          stream_count[STREAM_EPOCHS];
  logic [11:0] stream_tags[STREAM_EPOCHS];

  function automatic int stream_left(int e);
    return stream_count[e] - stream_sent[e];
  endfunction

  // one message of the sibling's four ports
  function automatic logic [63:0] stream_message(output int ids[4]);
    logic [11:0] slot[4];
    logic [3:0]  mask;
    bit          used[STREAM_EPOCHS];
    foreach (used[e]) used[e] = 1'b0;
    mask = '0;
    for (int k = 0; k < 4; k++) begin
      int pick;
      slot[k] = '0;
      ids[k]  = -1;

      // an unused epoch with the most left, else a second write of one
      pick = -1;
      for (int e = 0; e < STREAM_EPOCHS; e++) begin
        if (stream_left(e) > 0 && !used[e] && (pick < 0 || stream_left(e) > stream_left(pick))) pick = e;
      end
      if (pick < 0) begin
        for (int e = 0; e < STREAM_EPOCHS; e++) begin
          if (stream_left(e) > 0 && (pick < 0 || stream_left(e) > stream_left(pick))) pick = e;
        end
      end

      if (pick >= 0) begin
        used[pick] = 1'b1;
        mask[k]    = 1'b1;
        slot[k]    = stream_tags[pick];
        ids[k]     = stream_ids[pick][stream_sent[pick]];
        stream_sent[pick]++;
      end
    end
    return m.message(0, mask, slot);
  endfunction

  task automatic case_message_stream();
    int          counts[STREAM_EPOCHS];
    int          old_cpl[STREAM_EPOCHS];
    int          young[YOUNG_EPOCHS][4];
    int          other[YOUNG_EPOCHS][4];
    int          young_cpl[YOUNG_EPOCHS];
    int          young_src[YOUNG_EPOCHS];
    logic [63:0] stream[$];
    int          slot_ids[$];
    int          ids[4];
    int          messages;
    int          epochs_sent;
    int          pushed;
    int          left;
    int          mark;
    int          refused;
    longint      start;
    longint      last_taken;
    string       what;
    what      = "back-to-back messages of six epochs";
    counts    = '{24, 16, 30, 12, 20, 8};
    young_src = '{2, 1, 2};
    foreach (stream_count[e]) begin
      stream_count[e] = counts[e];
      stream_sent[e]  = 0;
    end

    // epochs held at the sibling
    for (int e = 0; e < STREAM_EPOCHS; e++) begin
      for (int k = 0; k < counts[e]; k++) stream_ids[e][k] = stim.send_write(1, -1, 1, 1'b0, 1'b1);
      for (int k = 0; k < counts[e]; k++) wait_delivered(stream_ids[e][k]);
      stream_tags[e] = m.pkts[stream_ids[e][0]].tag;
      for (int k = 0; k < counts[e]; k++) begin
        if (m.pkts[stream_ids[e][k]].tag != stream_tags[e]) begin
          m.fail($sformatf("%s: write %0d tagged %h, the rest of its epoch %h", what, stream_ids[e][k],
                           m.pkts[stream_ids[e][k]].tag, stream_tags[e]));
        end
      end
      if (e > 0 && m.pkts[stream_ids[e][0]].epoch != (m.pkts[stream_ids[e - 1][0]].epoch + 1) % 128) begin
        m.fail($sformatf("%s: held epoch %0d follows epoch %0d", what, m.pkts[stream_ids[e][0]].epoch,
                         m.pkts[stream_ids[e - 1][0]].epoch));
      end
      old_cpl[e] = stim.send_cpl((e % 2) ? 3 : 0, (e % 2) ? 0 : 3, 0);
      wait_accepted(old_cpl[e]);
      cycles(12);
    end

    // younger epochs, counts of four
    for (int r = 0; r < YOUNG_EPOCHS; r++) begin
      for (int k = 0; k < 4; k++) begin
        young[r][k] = stim.send_write(1, (k % 2) ? 3 : 0, 1, 1'b0, 1'b1);
        other[r][k] = stim.send_write((k % 2) ? 3 : 0, (k % 2) ? 0 : 3, 1, 1'b0, 1'b1);
      end
      for (int k = 0; k < 4; k++) wait_delivered(young[r][k]);
      for (int k = 0; k < 4; k++) wait_delivered(other[r][k]);
      young_cpl[r] = stim.send_cpl(young_src[r], (young_src[r] + 1) % 4, 0);
      wait_accepted(young_cpl[r]);
      cycles(12);
    end
    cycles(20);
    foreach (old_cpl[e]) check_held(old_cpl[e], what);
    foreach (young_cpl[r]) check_held(young_cpl[r], what);
    foreach (old_cpl[e]) m.bound_watch[old_cpl[e]] = -1;
    foreach (young_cpl[r]) m.bound_watch[young_cpl[r]] = -1;

    // messages of the sibling's ports
    epochs_sent = 0;
    left        = 0;
    foreach (counts[e]) left += counts[e];
    while (left > 0) begin
      logic [63:0] msg;
      msg = stream_message(ids);
      for (int k = 0; k < 4; k++) begin
        bit fresh;
        slot_ids.push_back(ids[k]);
        fresh = msg[48 + k];
        for (int j = 0; j < k; j++) if (msg[48 + j] && msg[12 * j +: 12] == msg[12 * k +: 12]) fresh = 1'b0;
        if (fresh) epochs_sent++;
      end
      left -= $countones(msg[51:48]);
      stream.push_back(msg);
    end
    messages = stream.size();

    // the sibling's FIFO at once, then one message a clk_core cycle
    mark    = rx_taken.size();
    start   = cyc;
    refused = 0;
    pushed  = 0;
    while (pushed < SIBLING_FIFO && pushed < messages) begin
      rx_extra.push_back(stream[pushed]);
      pushed++;
    end
    for (int r = 0; r < YOUNG_EPOCHS; r++) begin
      for (int k = 0; k < 4; k++) release_ack(other[r][k], start + 2 + r);
    end
    for (int k = 0; k < 4; k++) release_ack(young[0][k], start + 12);
    while (rx_extra.size() > 0 || rx_busy || pushed < messages) begin
      cycles(1);
      if (d2d_rx_valid && !d2d_rx_ready) refused++;
      if (pushed < messages) begin
        rx_extra.push_back(stream[pushed]);
        pushed++;
      end
    end
    last_taken = rx_taken[rx_taken.size() - 1];
    for (int k = 0; k < 4; k++) begin
      release_ack(young[1][k], last_taken + 10);
      release_ack(young[2][k], last_taken + 300);
    end
    for (int i = 0; i < messages; i++) begin
      for (int k = 0; k < 4; k++) if (slot_ids[4 * i + k] >= 0) sibling_acked(slot_ids[4 * i + k], rx_taken[mark + i]);
    end
    $display("bench: %s, %0d messages (%0d epochs in all) taken at d2d_rx from cycle %0d to %0d, d2d_rx_ready low in %0d cycles",
             what, messages, epochs_sent, rx_taken[mark], last_taken, refused);

    foreach (old_cpl[e]) wait_released(old_cpl[e], 1000);
    foreach (young_cpl[r]) wait_released(young_cpl[r], 1000);
    for (int r = 0; r < YOUNG_EPOCHS; r++) begin
      longint last;
      last = 0;
      for (int k = 0; k < 4; k++) if (m.pkts[young[r][k]].acked > last) last = m.pkts[young[r][k]].acked;
      $display("bench: %s, younger epoch %0d acknowledged at its ports by cycle %0d, completion %0d released at cycle %0d",
               what, m.pkts[young[r][0]].epoch, last, young_cpl[r], m.pkts[young_cpl[r]].rel_valid);
    end
    wait_quiet(2000, what);
  endtask

  // Four acknowledgements a cycle, each of a different epoch of tracker 0.
  // Segment 0 writes four times in each of 40 epochs, to segments 1, 2 and 3
  // in turn, and a completion of another segment closes each epoch. Epochs
  // are returned in groups of four over four cycles, one acknowledgement of
  // each epoch of the group a cycle, so the four epochs of a group keep a
  // count of three or more until their last acknowledgements come together.
  localparam int STAGGER_EPOCHS = 40;

  task automatic case_staggered_epochs();
    int     w[STAGGER_EPOCHS][4];
    int     c[STAGGER_EPOCHS];
    int     dest;
    longint base;
    longint at;
    longint last;
    int     worst;
    int     worst_id;
    string  what;
    what = "four epochs acknowledged a cycle";
    dest = 1;

    // epochs of four writes, each closed by a completion
    base = cyc + 2;
    for (int e = 0; e < STAGGER_EPOCHS; e++) begin
      for (int k = 0; k < 4; k++) begin
        w[e][k] = stim.send_write(0, dest, 1, 1'b0, 1'b1);
        m.pkts[w[e][k]].not_before = base + 10 * e + k;
        dest = (dest == 3) ? 1 : dest + 1;
      end
      c[e] = stim.send_cpl(1 + e % 3, (e % 3 == 2) ? 1 : 2 + e % 3, 0);
      m.pkts[c[e]].not_before = base + 10 * e + 5;
    end
    for (int e = 0; e < STAGGER_EPOCHS; e++) begin
      for (int k = 0; k < 4; k++) wait_delivered(w[e][k]);
      wait_accepted(c[e]);
    end
    for (int e = 0; e < STAGGER_EPOCHS; e++) begin
      if (m.pkts[w[e][0]].epoch != (m.pkts[w[0][0]].epoch + e) % 128 ||
          m.pkts[w[e][3]].epoch != m.pkts[w[e][0]].epoch) begin
        m.fail($sformatf("%s: writes of epoch %0d tagged %0d to %0d", what, e, m.pkts[w[e][0]].epoch,
                         m.pkts[w[e][3]].epoch));
      end
    end
    cycles(16);
    foreach (c[e]) check_held(c[e], what);

    // acknowledgement k of epoch 4g + i on port (i + k) mod 4 in cycle 4g + k
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < STAGGER_EPOCHS; e++) begin
        for (int k = 0; k < 4; k++) if ((e % 4 + k) % 4 == p) move_ack(w[e][k], p);
      end
    end
    at = cyc + 3;
    for (int e = 0; e < STAGGER_EPOCHS; e++) begin
      for (int k = 0; k < 4; k++) release_ack(w[e][k], at + 4 * (e / 4) + k);
      m.bound_watch[c[e]] = -1;
    end
    foreach (c[e]) wait_released(c[e], 1000);

    worst    = 0;
    worst_id = -1;
    for (int e = 0; e < STAGGER_EPOCHS; e++) begin
      last = 0;
      for (int k = 0; k < 4; k++) if (m.pkts[w[e][k]].acked > last) last = m.pkts[w[e][k]].acked;
      check_release_within(c[e], last, 8, what);
      if (m.pkts[c[e]].rel_valid - last > worst) begin
        worst    = int'(m.pkts[c[e]].rel_valid - last);
        worst_id = c[e];
      end
    end
    $display("bench: %s, acknowledgements taken from cycle %0d to %0d, worst release %0d cycles after the last (completion %0d)",
             what, m.pkts[w[0][0]].acked, m.pkts[w[STAGGER_EPOCHS - 1][3]].acked, worst, worst_id);
    wait_quiet(1000, what);
  endtask

  // Closed epochs of tracker 0 are acknowledged together. Acknowledgement k
  // of epoch e comes in cycle k on port (e + k + turn) mod 4, one a cycle at
  // every port in use. Four epochs of three writes are all taken before the
  // port stop reaches the pins. Counts of seven and ten read seven or more
  // and need their rows.
  localparam int TRIPLE_EPOCHS = 4;
  localparam int TRIPLE_WRITES = 10;
  localparam int TRIPLE_COUNTS[4] = '{3, 4, 7, 10};

  task automatic case_triple_epochs_once(int epochs, int count, int turn, inout int late, inout int worst);
    int     w[TRIPLE_EPOCHS][TRIPLE_WRITES];
    int     c[TRIPLE_EPOCHS];
    longint due[TRIPLE_EPOCHS][TRIPLE_WRITES];
    int     dest;
    int     src;
    int     delayed;
    int     own_late;
    int     own_worst;
    int     own_worst_id;
    longint base;
    longint at;
    longint last;
    string  what;
    what = $sformatf("%0d epochs of %0d writes, first port %0d", epochs, count, turn);
    dest = 1;

    // epochs of tracker 0, each closed by a completion of another segment
    base = cyc + 2;
    for (int e = 0; e < epochs; e++) begin
      for (int k = 0; k < count; k++) begin
        w[e][k] = stim.send_write(0, dest, 1, 1'b0, 1'b1);
        m.pkts[w[e][k]].not_before = base + 20 * e + k;
        dest = (dest == 3) ? 1 : dest + 1;
      end
      src  = (e + 1) % 4;
      c[e] = stim.send_cpl(src, (src + 1) % 4, 0);
      m.pkts[c[e]].not_before = base + 20 * e + 12;
    end
    for (int e = 0; e < epochs; e++) begin
      for (int k = 0; k < count; k++) wait_delivered(w[e][k]);
      wait_accepted(c[e]);
    end
    for (int e = 0; e < epochs; e++) begin
      if (m.pkts[w[e][0]].epoch != (m.pkts[w[0][0]].epoch + e) % 128 ||
          m.pkts[w[e][count - 1]].epoch != m.pkts[w[e][0]].epoch) begin
        m.fail($sformatf("%s: writes of epoch %0d tagged %0d to %0d", what, e, m.pkts[w[e][0]].epoch,
                         m.pkts[w[e][count - 1]].epoch));
      end
    end
    cycles(16);
    foreach (c[e]) if (e < epochs) check_held(c[e], what);

    // one acknowledgement of every epoch a cycle, each epoch on its own port
    for (int k = 0; k < count; k++) begin
      for (int e = 0; e < epochs; e++) move_ack(w[e][k], (e + k + turn) % 4);
    end
    at = cyc + 3;
    for (int e = 0; e < epochs; e++) begin
      for (int k = 0; k < count; k++) begin
        due[e][k] = at + k;
        release_ack(w[e][k], due[e][k]);
      end
      m.bound_watch[c[e]] = -1;
    end
    for (int e = 0; e < epochs; e++) wait_released(c[e], 1000);

    // release against the last acknowledgement of its epoch and every older one
    delayed      = 0;
    own_late     = 0;
    own_worst    = 0;
    own_worst_id = -1;
    last         = 0;
    for (int e = 0; e < epochs; e++) begin
      int delay;
      for (int k = 0; k < count; k++) begin
        if (m.pkts[w[e][k]].acked > last) last = m.pkts[w[e][k]].acked;
        if (m.pkts[w[e][k]].acked > due[e][k]) delayed++;
      end
      delay = int'(m.pkts[c[e]].rel_valid - last);
      check_release_within(c[e], last, 8, $sformatf("%s, %0d cycles against a bound of 8", what, delay));
      if (delay > 8) own_late++;
      if (delay > own_worst) begin
        own_worst    = delay;
        own_worst_id = c[e];
      end
    end
    $display("bench: %s, acknowledgements due from cycle %0d to %0d (%0d taken late), %0d of %0d releases late, worst %0d cycles (completion %0d)",
             what, at, at + count - 1, delayed, own_late, epochs, own_worst, own_worst_id);
    late += own_late;
    if (own_worst > worst) worst = own_worst;
    wait_quiet(1000, what);
  endtask

  task automatic case_triple_epochs();
    int late;
    int worst;
    late  = 0;
    worst = 0;

    // the pattern, then two to four epochs of three, four, seven and ten writes
    case_triple_epochs_once(4, 3, 0, late, worst);
    for (int epochs = 2; epochs <= 4; epochs++) begin
      foreach (TRIPLE_COUNTS[n]) begin
        for (int turn = 0; turn < 4; turn++) begin
          if (epochs != 4 || TRIPLE_COUNTS[n] != 3 || turn != 0) case_triple_epochs_once(epochs, TRIPLE_COUNTS[n], turn, late, worst);
        end
      end
    end
    $display("bench: epochs acknowledged together, %0d releases late, worst %0d cycles against a bound of 8, done at cycle %0d",
             late, worst, cyc);
  endtask

  task automatic test_review();
    calm();
    program_standard(2);
    case_ack_burst_seeds();
    case_r1();
    $display("bench: R1 done at cycle %0d", cyc);
    case_r2();
    $display("bench: R2 done at cycle %0d", cyc);
    case_r3();
    $display("bench: R3 done at cycle %0d", cyc);
    case_r4();
    $display("bench: R4 done at cycle %0d", cyc);
    case_r5();
    $display("bench: R5 done at cycle %0d", cyc);
    case_r6();
    $display("bench: R6 done at cycle %0d", cyc);
    case_r13();
    $display("bench: R13 done at cycle %0d", cyc);
    case_saturated();
    $display("bench: saturated count done at cycle %0d", cyc);
    case_queued_rows();
    $display("bench: queued row updates done at cycle %0d", cyc);
    case_np_passing();
    $display("bench: read passing done at cycle %0d", cyc);
    case_close_pending();
    $display("bench: close pending done at cycle %0d", cyc);
    case_link_reset(1'b1);
    case_link_reset(1'b0);
    case_link_reset_burst();
    $display("bench: link resets done at cycle %0d", cyc);
    case_read_behind_write();
    $display("bench: reads behind writes done at cycle %0d", cyc);
    case_read_beside_busy_egress();
    $display("bench: reads beside a busy egress done at cycle %0d", cyc);
    case_epoch_sweep();
    $display("bench: epoch sweep done at cycle %0d", cyc);
    case_sibling_slots();
    $display("bench: sibling slots done at cycle %0d", cyc);
    case_walk_queues();
    $display("bench: walk with queued acknowledgements done at cycle %0d", cyc);
    case_mid_traffic_resets();
    $display("bench: R8 and R9 done at cycle %0d", cyc);
    case_queued_rows_sweep();
    $display("bench: queued row updates at every tracker done at cycle %0d", cyc);
    case_r13_messages();
    $display("bench: R13 through the message port done at cycle %0d", cyc);
    case_late_increment();
    $display("bench: late increment done at cycle %0d", cyc);
    case_priority_sweep();
    $display("bench: count of three first at every port queue done at cycle %0d", cyc);
    case_head_sweep();
    $display("bench: stored count of three ahead of an arrival done at cycle %0d", cyc);
    case_staggered_epochs();
    $display("bench: four epochs acknowledged a cycle done at cycle %0d", cyc);
    case_message_stream();
    case_triple_epochs();
  endtask

  // ----------------------------------------------------------------------------
  // Resets alone and together in mid-traffic, access right after each
  // ----------------------------------------------------------------------------
  int first_read;

  // requests presented from inside the reset, taken in its first free cycle
  function automatic void first_cycle_accesses();
    first_read = stim.send_cfg(1'b0, 'h000, 32'h0);
    void'(stim.send_write(1, -1, 2));
    void'(stim.send_cpl(2, -1, 1));
    void'(stim.send_read(3, -1));
  endfunction

  // ----------------------------------------------------------------------------
  // clk_d2d reset with a handshake message owed
  // ----------------------------------------------------------------------------
  // In the first round the reply to the sibling's link reset waits for a
  // write to the sibling behind a blocked die-link egress, which leaves
  // during the reset. In the second the reply has gone and the done waits
  // for a write from the sibling, whose acknowledgement comes during the
  // reset. Either way the first message after the reset must be this
  // die's own link-reset message.
  //
  // Each wait ends 8 cycles into the reset. The core side sees the pin
  // about 3 cycles after it falls, and a reply or done queued before then
  // is lost with the FIFO instead of being owed across the reset.
  task automatic wait_first_message(int seen, string what);
    for (int n = 0; n < 200 && sb.messages_seen == seen; n++) cycles(1);
    if (sb.messages_seen == seen) begin
      m.fail($sformatf("%s: no message within 200 cycles of the reset's end (cycle %0d)", what, cyc));
      return;
    end
    $display("bench: %s, first message after it is %s at cycle %0d", what, sb.message_name(sb.first_message),
             sb.first_message_cycle);
  endtask

  task automatic case_handshake_after_d2d_reset();
    logic [11:0] none[4];
    int          link;
    int          w;
    int          replies;
    int          dones;
    int          seen;
    string       what;
    calm();
    link = int'(m.die_link);
    none = '{12'h0, 12'h0, 12'h0, 12'h0};

    // reply pending
    what            = "clk_d2d reset with a reply pending";
    hdr_block[link] = 1'b1;
    w               = stim.send_write((link + 1) % 4, -1, 1);
    wait_accepted(w);
    cycles(20);
    replies = sb.link_replies_seen;
    rx_extra.push_back(m.message(1, 4'b0000, none));
    while (rx_extra.size() > 0 || rx_busy) cycles(1);
    cycles(30);
    if (sb.link_replies_seen != replies || m.pkts[w].delivered >= 0) begin
      m.fail($sformatf("%s: reply sent or write %0d delivered by cycle %0d, so the case is not set up", what, w, cyc));
    end
    seen = sb.messages_seen;
    start_d2d_reset(18);
    cycles(8);
    hdr_block[link] = 1'b0;
    wait_d2d_reset_end();
    if (m.pkts[w].delivered < 0) m.fail($sformatf("%s: write %0d still inside at the reset's end (cycle %0d)", what, w, cyc));
    wait_first_message(seen, what);
    wait_quiet(2000, what);

    // done owed
    what = "clk_d2d reset with a done owed";
    w    = stim.send_write(link, (link + 1) % 4, 1, 1'b1, 1'b1);
    wait_delivered(w);
    cycles(10);
    replies = sb.link_replies_seen;
    dones   = sb.link_dones_seen;
    rx_extra.push_back(m.message(1, 4'b0000, none));
    while (rx_extra.size() > 0 || rx_busy) cycles(1);
    for (int n = 0; n < 100 && sb.link_replies_seen == replies; n++) cycles(1);
    cycles(30);
    if (sb.link_replies_seen == replies || sb.link_dones_seen != dones) begin
      m.fail($sformatf("%s: %0d replies and %0d dones by cycle %0d with write %0d unacknowledged, so the case is not set up",
                       what, sb.link_replies_seen - replies, sb.link_dones_seen - dones, cyc, w));
    end
    seen = sb.messages_seen;
    start_d2d_reset(18);
    release_ack(w, cyc + 8);
    wait_d2d_reset_end();
    if (m.pkts[w].acked < 0) m.fail($sformatf("%s: write %0d unacknowledged at the reset's end (cycle %0d)", what, w, cyc));
    wait_first_message(seen, what);
    wait_quiet(2000, what);
  endtask

  // ----------------------------------------------------------------------------
  // clk_d2d reset right behind the sibling's link reset
  // ----------------------------------------------------------------------------
  // The reset falls 0 to 4 cycles after the sibling's link-reset message is
  // taken at d2d_rx, so the reply and the done are owed or being queued when
  // the link drops. The first message after the reset must be this die's
  // own link-reset message.
  task automatic case_d2d_reset_behind_sibling_reset();
    logic [11:0] none[4];
    int          seen;
    string       what;
    calm();
    none = '{12'h0, 12'h0, 12'h0, 12'h0};
    for (int offset = 0; offset <= 4; offset++) begin
      what = $sformatf("clk_d2d reset %0d cycles behind the sibling's link reset", offset);
      rx_extra.push_back(m.message(1, 4'b0000, none));
      while (rx_extra.size() > 0 || rx_busy) cycles(1);
      cycles(offset);
      seen = sb.messages_seen;
      start_d2d_reset(18);
      wait_d2d_reset_end();
      wait_first_message(seen, what);
      wait_quiet(2000, what);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sibling's link reset while this die's own link-reset message waits
  // ----------------------------------------------------------------------------
  // After a clk_d2d reset the own message waits for a write to the sibling
  // held at the die-link egress. The sibling's link-reset message arrives
  // meanwhile, and the done that it is owed must not pass the own message.
  task automatic case_done_behind_own_link_reset();
    logic [11:0] none[4];
    int          link;
    int          w;
    int          seen;
    string       what;
    calm();
    link            = int'(m.die_link);
    none            = '{12'h0, 12'h0, 12'h0, 12'h0};
    what            = "sibling's link reset while the own one waits";
    hdr_block[link] = 1'b1;
    w               = stim.send_write((link + 1) % 4, -1, 1);
    wait_accepted(w);
    cycles(10);
    seen = sb.messages_seen;
    start_d2d_reset(18);
    wait_d2d_reset_end();
    cycles(20);
    rx_extra.push_back(m.message(1, 4'b0000, none));
    while (rx_extra.size() > 0 || rx_busy) cycles(1);
    cycles(100);
    if (m.pkts[w].delivered >= 0) m.fail($sformatf("%s: write %0d left by cycle %0d, so the case is not set up", what, w, cyc));
    hdr_block[link] = 1'b0;
    wait_first_message(seen, what);
    wait_quiet(2000, what);
  endtask

  // ----------------------------------------------------------------------------
  // DIE_LINK moved while a write for the sibling is inside
  // ----------------------------------------------------------------------------
  // The write is routed to the old die-link egress and leaves it after the
  // move, and the sibling's link reset that follows must still be answered.
  task automatic case_die_link_moved();
    logic [11:0] none[4];
    int          old_link;
    int          new_link;
    int          w;
    int          replies;
    int          n;
    string       what;
    calm();
    old_link = int'(m.die_link);
    new_link = (old_link == 3) ? 1 : old_link + 1;
    none     = '{12'h0, 12'h0, 12'h0, 12'h0};
    what     = "DIE_LINK moved with a write for the sibling inside";
    if (old_link == 0) m.fail($sformatf("%s: egress 0 carries the configuration responses, so the case is not set up", what));
    hdr_block[old_link] = 1'b1;
    w = stim.send_write((old_link + 2) % 4, -1, 1);
    wait_accepted(w);
    cfg_write('h001, 32'(new_link));
    cycles(20);
    hdr_block[old_link] = 1'b0;
    wait_delivered(w);
    if (m.pkts[w].egress != old_link) m.fail($sformatf("%s: write %0d left egress %0d", what, w, m.pkts[w].egress));
    cycles(50);
    replies = sb.link_replies_seen;
    rx_extra.push_back(m.message(1, 4'b0000, none));
    for (n = 0; n < 1000 && sb.link_replies_seen == replies; n++) cycles(1);
    if (sb.link_replies_seen == replies) begin
      m.fail($sformatf("%s: no reply within %0d cycles of the sibling's link reset (cycle %0d)", what, n, cyc));
    end
    wait_quiet(2000, what);
    cfg_write('h001, 32'(old_link));
    $display("bench: %s done at cycle %0d", what, cyc);
  endtask

  // ----------------------------------------------------------------------------
  // Writes from the sibling that miss every window
  // ----------------------------------------------------------------------------
  // Such a write is dropped at the die-link port and counted in ERRORS, and
  // its foreign tag goes back in a message, so the done that the sibling is
  // owed follows that message. Two of them, of eight beats each, must be
  // taken at one beat a cycle. The second round takes four right after a
  // core reset, which leaves every window empty.
  function automatic void check_not_delivered(int id, string what);
    if (m.pkts[id].delivered >= 0) begin
      m.fail($sformatf("%s: write %0d left egress %0d at cycle %0d", what, id, m.pkts[id].egress, m.pkts[id].delivered));
    end
  endfunction

  task automatic check_dropped_count(int count, string what);
    logic [31:0] v;
    int          st;
    cfg_read('h024, v, st);
    if (v[7:0] != 8'(count)) begin
      m.fail($sformatf("%s: ERRORS reads %h, %0d dropped headers expected", what, v, count));
    end
  endtask

  task automatic case_sibling_write_returned();
    logic [11:0] none[4];
    logic [31:0] v;
    int          st;
    int          link;
    int          w[4];
    int          dones;
    longint      first;
    longint      start;
    string       what;
    calm();
    link = int'(m.die_link);
    none = '{12'h0, 12'h0, 12'h0, 12'h0};

    what  = "write from the sibling that no window takes";
    cfg_read('h024, v, st);
    first = beats_accepted[link];
    w[0]  = stim.send_write(link, -1, 8, 1'b1);
    w[1]  = stim.send_write(link, -1, 8, 1'b1);
    while (beats_accepted[link] == first) cycles(1);
    start = cyc;
    for (int n = 0; n < 100 && beats_accepted[link] < first + 16; n++) cycles(1);
    if (beats_accepted[link] < first + 16 || cyc - start > 19) begin
      m.fail($sformatf("%s: %0d of 16 beats taken in the %0d cycles from cycle %0d", what, beats_accepted[link] - first,
                       cyc - start, start));
    end
    $display("bench: %s, 16 beats taken in %0d cycles from cycle %0d", what, cyc - start, start);
    cycles(300);
    check_not_delivered(w[0], what);
    check_not_delivered(w[1], what);
    dones = sb.link_dones_seen;
    rx_extra.push_back(m.message(1, 4'b0000, none));
    wait_quiet(2000, what);
    wait_dones(dones + 1, 600);
    if (sb.link_dones_seen != dones + 1) begin
      m.fail($sformatf("%s: %0d dones sent by cycle %0d, one expected", what, sb.link_dones_seen - dones, cyc));
    end
    check_dropped_count(2, what);

    what  = "writes from the sibling after a core reset";
    dones = sb.link_dones_seen;
    start_core_reset(16);
    for (int k = 0; k < 4; k++) w[k] = stim.send_write(0, -1, 1 + k, 1'b1);
    wait_core_reset_end();
    wait_quiet(2000, what);
    wait_dones(dones + 1, 600);
    if (sb.link_dones_seen != dones + 1) begin
      m.fail($sformatf("%s: %0d dones sent by cycle %0d, one expected", what, sb.link_dones_seen - dones, cyc));
    end
    for (int k = 0; k < 4; k++) check_not_delivered(w[k], what);
    m.errors_uncertain = 1'b1;
    check_dropped_count(4, what);
    program_standard(link);
    $display("bench: %s done at cycle %0d", what, cyc);
  endtask

  // ----------------------------------------------------------------------------
  // clk_d2d reset of both dies
  // ----------------------------------------------------------------------------
  // The sibling resets with this die and drops what it owed. Its link-reset
  // message is presented 0 to 14 clk_d2d cycles after rst_d2d_n rises, over
  // reset lengths of 16 to 20 ns, so that the core side takes it in the
  // cycle that queues this die's own link-reset message at some offsets.
  // This die may send one link-reset message and at most one reply.
  task automatic case_both_dies_reset();
    logic [11:0] none[4];
    int          resets;
    int          replies;
    int          dones;
    int          rounds;
    int          answered;
    string       what;
    calm();
    none     = '{12'h0, 12'h0, 12'h0, 12'h0};
    rounds   = 0;
    answered = 0;
    for (int length = 18; length <= 22; length++) begin
      for (int offset = 0; offset <= 14; offset++) begin
        what    = $sformatf("clk_d2d reset of both dies, %0d cycles long, sibling's link reset %0d cycles after", length,
                            offset);
        resets  = sb.link_resets_seen;
        replies = sb.link_replies_seen;
        dones   = sb.link_dones_seen;
        start_d2d_reset(length);
        sib_in_reset  = 1'b1;
        sib_done_owed = 1'b0;
        rx_extra.delete();
        wait_d2d_reset_end();
        repeat (offset) @(posedge clk_d2d);
        sib_in_reset = 1'b0;
        rx_extra.push_back(m.message(1, 4'b0000, none));
        for (int n = 0; n < 400 && (sb.link_dones_seen == dones || sib_done_owed || rx_extra.size() > 0 || rx_busy); n++) begin
          cycles(1);
        end
        wait_quiet(2000, what);
        cycles(20);
        if (sb.link_resets_seen - resets != 1 || sb.link_replies_seen - replies > 1 || sb.link_dones_seen == dones) begin
          m.fail($sformatf("%s: %0d link-reset messages, %0d replies and %0d dones sent by cycle %0d", what,
                           sb.link_resets_seen - resets, sb.link_replies_seen - replies, sb.link_dones_seen - dones, cyc));
        end
        rounds++;
        if (sb.link_replies_seen == replies) answered++;
      end
    end
    $display("bench: clk_d2d resets of both dies, %0d rounds, the sibling's link reset answered by the own one in %0d, by a reply in the rest; done at cycle %0d",
             rounds, answered, cyc);
  endtask

  // The sibling's link-reset message twice, the second 0 to 6 clk_d2d
  // cycles after the first is taken, so that at some gaps the second is
  // handled in the cycle that queues the reply to the first. One or two
  // replies may answer them.
  task automatic case_sibling_resets_twice();
    logic [11:0] none[4];
    int          replies;
    int          dones;
    int          taken;
    int          single;
    string       what;
    calm();
    none   = '{12'h0, 12'h0, 12'h0, 12'h0};
    single = 0;
    for (int gap = 0; gap <= 6; gap++) begin
      what    = $sformatf("two link-reset messages of the sibling %0d cycles apart", gap);
      replies = sb.link_replies_seen;
      dones   = sb.link_dones_seen;
      taken   = rx_taken.size();
      rx_extra.push_back(m.message(1, 4'b0000, none));
      while (rx_taken.size() == taken) @(posedge clk_d2d);
      repeat (gap) @(posedge clk_d2d);
      rx_extra.push_back(m.message(1, 4'b0000, none));
      for (int n = 0; n < 400 && (sb.link_dones_seen == dones || sib_done_owed || rx_extra.size() > 0 || rx_busy); n++) begin
        cycles(1);
      end
      wait_quiet(2000, what);
      cycles(20);
      if (sb.link_replies_seen - replies < 1 || sb.link_replies_seen - replies > 2 || sb.link_dones_seen == dones) begin
        m.fail($sformatf("%s: %0d replies and %0d dones sent by cycle %0d", what, sb.link_replies_seen - replies,
                         sb.link_dones_seen - dones, cyc));
      end
      if (sb.link_replies_seen - replies == 1) single++;
    end
    $display("bench: two link-reset messages of the sibling, answered by one reply at %0d of 7 gaps; done at cycle %0d",
             single, cyc);
  endtask

  task automatic test_resets();
    int          wh;
    int          ch;
    logic [11:0] slot[4];
    calm();
    program_standard(2);
    traffic_load  = 60;
    sibling_share = 15;
    ack_delay_max = 10;
    tx_stall      = 10;
    traffic_on    = 1'b1;
    cycles(400);

    // core reset alone
    start_core_reset(16 + stim.rnd(8));
    traffic_on = 1'b0;
    first_cycle_accesses();
    wait_core_reset_end();
    wait_quiet(2000, "core reset alone");
    program_standard(2);
    $display("bench: core reset alone done at cycle %0d", cyc);

    // clk_d2d reset alone; a reserved message naming a held write comes first after it
    wh = stim.send_write(0, 1, 1, 1'b0, 1'b1);
    wait_delivered(wh);
    ch = stim.send_cpl(3, 2, 0);
    wait_accepted(ch);
    traffic_on = 1'b1;
    cycles(300);
    start_d2d_reset(18 + stim.rnd(8));
    slot = '{m.pkts[wh].tag, m.pkts[wh].tag, m.pkts[wh].tag, m.pkts[wh].tag};
    rx_extra.push_back(m.message(2, 4'b1111, slot));
    wait_d2d_reset_end();
    cycles(300);
    check_held(ch, "reserved message after clk_d2d reset");
    release_ack(wh, cyc + 1);
    traffic_on = 1'b0;
    wait_quiet(3000, "clk_d2d reset alone");
    $display("bench: clk_d2d reset alone done at cycle %0d", cyc);

    // both together
    traffic_on = 1'b1;
    cycles(300);
    core_reset_request = 16;
    d2d_reset_request  = 18;
    do cycles(1); while (core_reset_request != 0 || d2d_reset_request != 0);
    traffic_on = 1'b0;
    first_cycle_accesses();
    wait_core_reset_end();
    wait_d2d_reset_end();
    wait_quiet(2000, "both resets");
    program_standard(2);
    $display("bench: both resets done at cycle %0d", cyc);

    // link reset announced by the sibling in mid-traffic
    traffic_on = 1'b1;
    cycles(300);
    slot = '{12'h0, 12'h0, 12'h0, 12'h0};
    rx_extra.push_back(m.message(1, 4'b0000, slot));
    cycles(300);
    traffic_on = 1'b0;
    wait_quiet(3000, "sibling link reset");
    case_handshake_after_d2d_reset();
    case_d2d_reset_behind_sibling_reset();
    case_done_behind_own_link_reset();
    case_sibling_write_returned();
    case_die_link_moved();
    case_unrouted_resets();
    case_both_dies_reset();
    case_sibling_resets_twice();
  endtask

  // ----------------------------------------------------------------------------
  // Minimum-length resets in each cycle of a transfer between the clocks
  // ----------------------------------------------------------------------------
  task automatic test_reset_lengths();
    int iterations;
    calm();
    program_standard(2);
    traffic_load  = 70;
    sibling_share = 25;
    ack_delay_max = 6;
    sib_delay_max = 6;
    iterations    = 36;
    for (int it = 0; it < iterations; it++) begin
      int     kind;
      int     direction;
      int     offset;
      longint mark;
      int     n;
      kind      = it % 3;
      direction = (it / 3) % 2;
      offset    = (it / 3 + 7 * seed) % 16;
      out_hdr_stall = stim.rnd(30);
      beat_gap      = stim.rnd(20);
      traffic_on    = 1'b1;
      cycles(40 + stim.rnd(160));

      // wait for a transfer between the clocks, then the offset
      n = 0;
      if (direction == 0) begin
        mark = last_tx_ack;
        while (last_tx_ack == mark && n < 600) begin
          cycles(1);
          n++;
        end
        repeat (offset) @(posedge clk_core);
      end else begin
        mark = last_rx_transfer;
        while (last_rx_transfer == mark && n < 600) begin
          cycles(1);
          n++;
        end
        repeat (offset) @(posedge clk_d2d);
      end
      if (kind != 1) core_reset_request = 16;
      if (kind != 0) d2d_reset_request  = 18;
      do cycles(1); while (core_reset_request != 0 || d2d_reset_request != 0);
      if (kind != 1) traffic_on = 1'b0;
      wait_core_reset_end();
      wait_d2d_reset_end();
      traffic_on = 1'b0;
      wait_quiet(3000, $sformatf("minimum reset %0d (kind %0d, direction %0d, offset %0d)", it, kind, direction, offset));
      if (kind != 1) program_standard(2);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------------------
  function automatic int held_completions(int s);
    int n;
    n = 0;
    foreach (m.completions[i]) begin
      weft_packet c;
      c = m.pkts[m.completions[i]];
      if (c.src == s && c.rel_valid < 0 && !c.lost) n++;
    end
    return n;
  endfunction

  task automatic hold_queue_full(int level, int count);
    int          w;
    int          late;
    int          max_held;
    bit          stopped;
    int          writes_ids[$];
    logic [31:0] v;
    int          st;
    w = stim.send_write(1, 2, 1, 1'b0, 1'b1);
    wait_delivered(w);
    for (int k = 0; k < count; k++) void'(stim.send_cpl(0, 3, k % 2));
    max_held = 0;
    stopped  = 1'b0;
    late     = 0;
    for (int k = 0; k < 400; k++) begin
      int held;
      if (k % 8 == 0) writes_ids.push_back(stim.send_write(0, 1, 1));
      held = held_completions(0);
      if (held > max_held) max_held = held;
      if (held > 64) m.fail($sformatf("hold queue full: %0d completions held at segment 0", held));
      if (cpl_stop[0]) stopped = 1'b1;
      if (held >= level + 4 && !cpl_stop[0]) late++;
      else                                    late = 0;
      if (late > 3) begin
        m.fail($sformatf("hold queue level %0d: %0d completions held and seg0_cpl_stop low at cycle %0d", level, held, cyc));
        late = -1000;
      end
      cycles(1);
    end
    if (!stopped) m.fail($sformatf("hold queue level %0d: seg0_cpl_stop never asserted", level));
    foreach (writes_ids[i]) begin
      if (m.pkts[writes_ids[i]].delivered < 0 && m.pkts[writes_ids[i]].accepted >= 0 &&
          cyc - m.pkts[writes_ids[i]].accepted > 100) begin
        m.fail($sformatf("hold queue full: posted write %0d stuck behind waiting completions", writes_ids[i]));
      end
    end
    cfg_read('h020, v, st);
    if (v[22:16] != 7'(held_completions(0)) || !v[24]) begin
      m.fail($sformatf("hold queue full: STATUS_0 reads %h with %0d completions held", v, held_completions(0)));
    end
    $display("bench: hold queue level %0d held at most %0d completions", level, max_held);
    release_ack(w, cyc + 1);
    wait_quiet(3000, "hold queue full");
  endtask

  // 127 epochs open at segment 0 behind one unacknowledged write (R7)
  task automatic epochs_full();
    int     w0;
    int     last;
    int     i;
    int     c;
    bit     all_stopped;
    int     flow[$];
    longint distance;
    w0 = stim.send_write(0, 1, 1, 1'b0, 1'b1);
    wait_delivered(w0);
    i = 0;
    all_stopped = 1'b0;
    while (i < 140 && !all_stopped) begin
      int s;
      last = stim.send_write(0, 1 + (i % 3), 1);
      wait_delivered(last);
      s = 1 + (i % 3);
      if (!cpl_stop[s]) begin
        c = stim.send_cpl(s, 0, 0);
        wait_accepted(c, 200);
        cycles(4);
      end
      all_stopped = cpl_stop[0] && cpl_stop[1] && cpl_stop[2] && cpl_stop[3];
      i++;
    end
    distance = (m.pkts[last].epoch - m.pkts[w0].epoch + 128) % 128;
    $display("bench: 127 epochs: %0d closes, newest epoch %0d, held epoch %0d, cpl_stop %0d%0d%0d%0d", i,
             m.pkts[last].epoch, m.pkts[w0].epoch, cpl_stop[0], cpl_stop[1], cpl_stop[2], cpl_stop[3]);
    if (!all_stopped) m.fail("127 epochs: segN_cpl_stop not asserted on every segment near the wrap limit");

    // posted writes keep flowing while every completion is stopped
    for (int k = 0; k < 30; k++) begin
      for (int s = 0; s < 4; s++) flow.push_back(stim.send_write(s, stim.other_segment(s), 1));
    end
    foreach (flow[k]) wait_delivered(flow[k], 400);
    for (int k = 0; k < flow.size(); k++) begin
      if (m.pkts[flow[k]].epoch == m.pkts[w0].epoch && m.pkts[flow[k]].src == 0) begin
        m.fail($sformatf("127 epochs: write %0d reuses the oldest open epoch %0d", flow[k], m.pkts[w0].epoch));
        break;
      end
    end
    release_ack(w0, cyc + 1);
    wait_quiet(4000, "127 epochs");
  endtask

  // Segment s driven to the wrap limit behind one unacknowledged write in
  // held_epoch. Completions close epochs until every segN_cpl_stop is high,
  // and link-reset messages from the sibling die close the rest until the
  // wrap rule refuses a close, so the newest epoch wraps round to just
  // below the held one.
  task automatic reach_wrap_limit(int s, int held_epoch, output int w0);
    logic [31:0] v;
    int          st;
    int          c;
    int          closes;
    int          distance;
    int          previous;
    int          waiting[$];
    logic [11:0] none[4];

    // current epoch brought to the held one
    cfg_read('h20 + s, v, st);
    for (int k = (held_epoch - int'(v[6:0]) + 128) % 128; k > 0; k--) begin
      int w;
      w = stim.send_write(s, (s + 1) % 4, 1);
      wait_delivered(w);
      c = stim.send_cpl((s + 1) % 4, (s + 2) % 4, 0);
      wait_released(c, 200);
    end
    wait_quiet(500, "wrap limit setup");
    w0 = stim.send_write(s, (s + 1) % 4, 1, 1'b0, 1'b1);
    wait_delivered(w0);
    if (m.pkts[w0].epoch != held_epoch) begin
      m.fail($sformatf("wrap limit: held write %0d tagged with epoch %0d, not %0d", w0, m.pkts[w0].epoch, held_epoch));
    end

    // completions close epochs until every segment stops them
    closes = 0;
    while (closes < 140 && !(cpl_stop[0] && cpl_stop[1] && cpl_stop[2] && cpl_stop[3])) begin
      int q;
      int w;
      int n;
      q = (s + 1 + closes % 3) % 4;
      w = stim.send_write(s, q, 1);
      wait_delivered(w);
      if (!cpl_stop[q]) begin
        c = stim.send_cpl(q, (q + 1) % 4, 0);
        waiting.push_back(c);
        n = 0;
        while (m.pkts[c].accepted < 0 && n < 20) begin
          cycles(1);
          n++;
        end
        cycles(4);
      end
      closes++;
    end

    // link resets close the rest
    none     = '{12'h0, 12'h0, 12'h0, 12'h0};
    previous = -1;
    distance = 0;
    for (int k = 0; k < 40; k++) begin
      int w;
      w = stim.send_write(s, (s + 1) % 4, 1);
      wait_delivered(w);
      rx_extra.push_back(m.message(1, 4'b0000, none));
      while (rx_extra.size() > 0 || rx_busy) cycles(1);
      cycles(180);
      cfg_read('h20 + s, v, st);
      distance = (int'(v[6:0]) - int'(v[14:8]) + 128) % 128;
      if (v[14:8] != 7'(held_epoch) || distance > 126) begin
        m.fail($sformatf("wrap limit: STATUS_%0d reads %h after link reset %0d with epoch %0d held", s, v, k, held_epoch));
        break;
      end
      if (distance >= 124 && distance == previous) break;
      previous = distance;
    end
    $display("bench: wrap limit at segment %0d: %0d closes by completions, newest epoch %0d ahead of held epoch %0d",
             s, closes, distance, held_epoch);
    if (distance < 124) m.fail($sformatf("wrap limit: segment %0d stopped %0d epochs ahead of its held write", s, distance));
    foreach (waiting[i]) check_held(waiting[i], "wrap limit");
  endtask

  task automatic wrap_limit(int s, int held_epoch);
    int w0;
    reach_wrap_limit(s, held_epoch, w0);
    release_ack(w0, cyc + 1);
    wait_quiet(6000, "wrap limit");
  endtask

  // A sibling in reset whose adapter keeps its messages holds d2d_tx_ready
  // low. Writes from the sibling are acknowledged here meanwhile, so the
  // transmit FIFO fills, and traffic between this die's own segments goes
  // on for some thousands of cycles. The sibling's writes all go to segment
  // 3, because acknowledgements taken in one cycle share a message. One port
  // takes one a cycle, so each forms a message of its own, and twelve fill
  // the FIFO to its hold level.
  task automatic case_sibling_reset_hold();
    int     c[8];
    int     w[8];
    int     foreign[16];
    int     messages;
    int     released;
    longint last;
    longint start;
    string  what;
    what  = "long d2d_tx_ready hold";
    start = cyc;
    tx_block = 1'b1;
    foreach (foreign[k]) foreign[k] = stim.send_write(m.die_link, 3, 1, 1'b1);
    cycles(100);

    // acknowledgement messages queued
    messages = 0;
    last     = -1;
    foreach (foreign[k]) begin
      if (m.pkts[foreign[k]].acked >= 0 && m.pkts[foreign[k]].acked != last) messages++;
      if (m.pkts[foreign[k]].acked >= 0) last = m.pkts[foreign[k]].acked;
    end
    if (messages < 12) begin
      m.fail($sformatf("%s: %0d acknowledgement messages queued, too few to fill the transmit FIFO", what, messages));
    end

    released = 0;
    for (int round = 0; round < 8; round++) begin
      w[round] = stim.send_write(0, 1, 1);
      wait_delivered(w[round]);
      c[round] = stim.send_cpl(1, 3, 0);
      wait_accepted(c[round]);
      for (int n = 0; n < 400 && m.pkts[c[round]].rel_valid < 0; n++) cycles(1);
      if (m.pkts[c[round]].rel_valid >= 0) released++;
    end
    $display("bench: %s of %0d cycles, %0d acknowledgement messages queued, %0d of 8 completions between segments released during it",
             what, cyc - start, messages, released);
    foreach (c[k]) begin
      if (m.pkts[c[k]].rel_valid < 0) begin
        m.fail($sformatf("%s: completion %0d between segments 1 and 3 not released within 400 cycles (write %0d %s)", what,
                         c[k], w[k], (m.pkts[w[k]].acked < 0) ? "unacknowledged" : "acknowledged"));
      end
    end
    tx_block = 1'b0;
    wait_quiet(3000, what);
  endtask

  task automatic test_limits();
    int ids[$];
    calm();
    program_standard(2);
    hold_queue_full(60, 72);
    $display("bench: hold queue at level 60 done at cycle %0d", cyc);
    cfg_write('h002, 32'd8);
    hold_queue_full(8, 20);
    cfg_write('h002, 32'd63);
    hold_queue_full(60, 72);
    cfg_write('h002, 32'h3C);
    $display("bench: hold queue at level 8 done at cycle %0d", cyc);
    epochs_full();
    $display("bench: 127 epochs done at cycle %0d", cyc);
    wrap_limit(2, 102);
    $display("bench: wrap limit done at cycle %0d", cyc);

    // message FIFO full: d2d_tx_ready held low
    tx_block = 1'b1;
    for (int k = 0; k < 80; k++) begin
      void'(stim.send_write(2, (k % 2) ? 3 : 1, 1, 1'b1));
      void'(stim.send_write(0, 1, 1));
    end
    cycles(500);
    foreach (m.writes[0][k]) begin
      weft_packet p;
      p = m.pkts[m.writes[0][k]];
      if (p.accepted >= 0 && p.delivered < 0 && cyc - p.accepted > 200) begin
        m.fail($sformatf("message FIFO full: write %0d between segments stuck", p.id));
        break;
      end
    end
    tx_block = 1'b0;
    wait_quiet(3000, "message FIFO full");
    $display("bench: message FIFO full done at cycle %0d", cyc);
    case_sibling_reset_hold();
    $display("bench: long d2d_tx_ready hold done at cycle %0d", cyc);

    // sibling die silent
    sib_silent = 1'b1;
    ids.delete();
    for (int k = 0; k < 6; k++) void'(stim.send_write(k % 2, -1, 1));
    cycles(40);
    for (int k = 0; k < 6; k++) ids.push_back(stim.send_cpl(3, 1, k % 2));
    for (int k = 0; k < 60; k++) void'(stim.send_write(2, 3, 1));
    cycles(400);
    foreach (ids[k]) check_held(ids[k], "sibling silent");
    foreach (m.writes[2][k]) begin
      weft_packet p;
      p = m.pkts[m.writes[2][k]];
      if (p.accepted >= 0 && p.delivered < 0) begin
        m.fail($sformatf("sibling silent: write %0d between segments stuck", p.id));
        break;
      end
    end
    sib_silent = 1'b0;
    wait_quiet(3000, "sibling silent");
  endtask

  // counter overflow forces a close, at every segment at once
  task automatic test_overflow();
    int first[4];
    int last[4];
    int c;
    int total;
    calm();
    program_standard(2);
    ack_delay_max = 0;
    total = 65535 + 64;
    first = '{-1, -1, -1, -1};
    for (int k = 0; k < total; k++) begin
      for (int s = 0; s < 4; s++) begin
        last[s] = stim.send_write(s, (s + 1) % 4, 1, 1'b0, 1'b1);
        if (first[s] < 0) first[s] = last[s];
      end
      while (stim.stream[0].size() > 8 || stim.stream[1].size() > 8 || stim.stream[2].size() > 8 ||
             stim.stream[3].size() > 8) cycles(1);
    end
    for (int s = 0; s < 4; s++) begin
      int run_epoch;
      int run_length;
      wait_delivered(last[s], 500);
      if (m.pkts[last[s]].epoch == m.pkts[first[s]].epoch) begin
        m.fail($sformatf("counter overflow: %0d writes from segment %0d for one destination all in epoch %0d", total, s,
                         m.pkts[first[s]].epoch));
      end
      run_epoch  = m.pkts[first[s]].epoch;
      run_length = 0;
      foreach (m.writes[s][k]) begin
        if (m.pkts[m.writes[s][k]].epoch != run_epoch) begin
          $display("bench: segment %0d overflow run of %0d writes in epoch %0d", s, run_length, run_epoch);
          run_epoch  = m.pkts[m.writes[s][k]].epoch;
          run_length = 0;
        end
        run_length++;
      end
      $display("bench: segment %0d overflow run of %0d writes in epoch %0d", s, run_length, run_epoch);
    end
    c = stim.send_cpl(2, 3, 0);
    wait_accepted(c);
    cycles(20);
    check_held(c, "counter overflow");
    release_all_holds();
    wait_released(c, 70000);
    wait_quiet(3000, "counter overflow");
    $display("bench: counter overflow at every segment done at cycle %0d", cyc);
    overflow_at_wrap_limit(1);
  endtask

  // Segment s held at the wrap limit while a counter of its open row
  // reaches the overflow limit (D7). The wrap rule refuses the overflow
  // close until the held write is acknowledged, so the segment's header
  // port must stop before a count is lost. Every write keeps its
  // acknowledgement until then, the last 16 also after it, and a completion
  // after them must wait for them.
  task automatic overflow_at_wrap_limit(int s);
    logic [31:0] v;
    int          st;
    int          w0;
    int          c;
    int          total;
    int          idle;
    int          first;
    int          ids[$];
    cfg_read('h20 + s, v, st);
    reach_wrap_limit(s, int'(v[6:0]), w0);
    ack_delay_max = 0;
    total = 65535 + 64;
    idle  = 0;
    first = m.writes[s].size();
    while (ids.size() < total && idle < 300) begin
      if (stim.stream[s].size() > 8) begin
        cycles(1);
        idle++;
      end else begin
        ids.push_back(stim.send_write(s, (s + 1) % 4, 1, 1'b0, 1'b1));
        idle = 0;
      end
    end
    cfg_read('h20 + s, v, st);
    $display("bench: overflow at the wrap limit: %0d of %0d writes accepted, header port ready %0d, STATUS_%0d %h",
             m.writes[s].size() - first, total, in_hdr_ready[s], s, v);
    release_ack(w0, cyc + 1);
    while (ids.size() < total) begin
      if (stim.stream[s].size() > 8) cycles(1);
      else                            ids.push_back(stim.send_write(s, (s + 1) % 4, 1, 1'b0, 1'b1));
    end
    wait_delivered(ids[total - 1], 2000);
    for (int k = 0; k < total - 16; k++) m.pkts[ids[k]].hold_ack = 1'b0;
    while (m.pkts[ids[total - 17]].acked < 0) cycles(1);
    while (cpl_stop[(s + 1) % 4]) cycles(1);
    c = stim.send_cpl((s + 1) % 4, (s + 2) % 4, 0);
    wait_accepted(c, 2000);
    cycles(40);
    check_held(c, "overflow at the wrap limit");
    release_all_holds();
    wait_released(c, 2000);
    wait_quiet(6000, "overflow at the wrap limit");
  endtask

  // ----------------------------------------------------------------------------
  // Reset taken on scan_clk with both functional clocks stopped
  // ----------------------------------------------------------------------------
  // test_mode changes only while scan_clk and both held clocks are low, so
  // the root muxes pass no edge at the switch. scan_en stays 0, so the
  // registers take their functional inputs on scan_clk.
  task automatic scan_clock_reset();
    wait_quiet(1000, "scan clock reset setup");
    clocks_held = 1'b1;
    #(2.0 * period_ns);
    @(negedge scan_clk);
    #1.0;
    test_mode = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (!in_hdr_ready[s] || !ack_ready[s] || cpl_stop[s]) begin
        m.fail($sformatf("scan clock reset: segment %0d not idle before the reset (ready %0d, ack ready %0d, cpl_stop %0d)",
                         s, in_hdr_ready[s], ack_ready[s], cpl_stop[s]));
      end
    end

    // both resets asserted with only scan_clk running
    assert_core_reset(20);
    assert_d2d_reset(24);
    core_reset_age = RESET_GRACE;
    d2d_reset_age  = RESET_GRACE;
    idle_core_inputs();
    d2d_tx_ready = 1'b0;
    d2d_rx_valid = 1'b0;
    repeat (8) @(posedge scan_clk);
    #1.0;
    for (int s = 0; s < 4; s++) begin
      if (in_hdr_ready[s] || in_beat_ready[s] || ack_ready[s] || out_hdr_valid[s] || out_beat_valid[s] ||
          cpl_rel_valid[s] || !cpl_stop[s] || !np_stop[s]) begin
        m.fail($sformatf("scan clock reset: segment %0d ports not in reset after 8 scan_clk cycles", s));
      end
    end
    if (d2d_tx_valid || d2d_rx_ready) m.fail("scan clock reset: message port not in reset after 8 scan_clk cycles");

    // functional clocks back, resets released by the clock steps
    @(negedge scan_clk);
    #1.0;
    test_mode   = 1'b0;
    clocks_held = 1'b0;
    wait_core_reset_end();
    wait_d2d_reset_end();
    wait_quiet(2000, "reset on scan_clk");
  endtask

  // an acknowledgement whose tag no write carries, presented from cycle at
  function automatic int bogus_ack(int port, logic [11:0] tag, longint at);
    weft_packet p;
    p           = stim.make(0, tag[11:10]);
    p.tag       = tag;
    p.accepted  = cyc;
    p.delivered = cyc;
    p.beats     = 0;
    p.dropped   = 1'b1;
    p.ack_at    = at;
    sb.ack_pending[port].push_back(p.id);
    m.exp_underflow++;
    return p.id;
  endfunction

  // an acknowledgement with no count in the open row, for every counter of every tracker
  task automatic case_underflow_open();
    logic [31:0] v;
    int          st;
    for (int s = 0; s < 4; s++) begin
      for (int index = 0; index < 4; index++) begin
        int          w;
        int          c;
        int          id;
        logic [11:0] tag;
        logic [11:0] slot[4];
        if (index != (s + 1) % 4) begin
          w = stim.send_write(s, (s + 1) % 4, 1);
          wait_quiet(500, "open-row underflow setup");
          tag = {2'(s), 2'(index), 7'(m.pkts[w].epoch), m.pkts[w].tag[0]};

          // the sibling counter is acknowledged through the message port
          if (index == s) begin
            slot = '{tag, 12'h0, 12'h0, 12'h0};
            rx_extra.push_back(m.message(0, 4'b0001, slot));
            m.exp_underflow++;
            while (rx_extra.size() > 0 || rx_busy) cycles(1);
          end else begin
            id = bogus_ack(index, tag, cyc);
            while (m.pkts[id].acked < 0) cycles(1);
          end
          cycles(20);

          // the counter stays at zero, so the epoch retires once closed
          c = stim.send_cpl((s + 1) % 4, (s + 2) % 4, 0);
          wait_released(c, 100);
          wait_quiet(500, $sformatf("open-row underflow at segment %0d, index %0d", s, index));
        end
      end
      cycles(10);
      cfg_read('h024, v, st);
      if (v[23:16] != 8'd3) m.fail($sformatf("open-row underflow: ERRORS reads %h after three unmatched acknowledgements at segment %0d", v, s));
    end
  endtask

  // acknowledgements with no count in the open and closing rows of every tracker
  task automatic case_underflow_rows();
    logic [31:0] v;
    int          st;
    for (int s = 0; s < 4; s++) begin
      for (int d = -2; d <= 6; d++) begin
        int     w[3];
        int     c;
        longint at;
        longint last;
        // three writes keep the epoch's count at three or more
        for (int k = 0; k < 3; k++) w[k] = stim.send_write(s, (s + 1) % 4, 1, 1'b0, 1'b1);
        for (int k = 0; k < 3; k++) wait_delivered(w[k]);
        at = cyc + 4;
        c  = stim.send_cpl((s + 1) % 4, (s + 2) % 4, 0);
        m.pkts[c].not_before = at;
        void'(bogus_ack((s + 2) % 4, {2'(s), 2'((s + 2) % 4), 7'(m.pkts[w[0]].epoch), m.pkts[w[0]].tag[0]}, at + d));
        wait_accepted(c);
        cycles(20);
        check_held(c, $sformatf("underflow at segment %0d, offset %0d", s, d));
        for (int k = 0; k < 3; k++) release_ack(w[k], cyc + 1);
        wait_released(c, 100);
        last = 0;
        for (int k = 0; k < 3; k++) if (m.pkts[w[k]].acked > last) last = m.pkts[w[k]].acked;
        check_release_within(c, last, 8, $sformatf("underflow at segment %0d, offset %0d", s, d));
        wait_quiet(500, "underflow rows");
      end
      cycles(10);
      cfg_read('h024, v, st);
      if (v[23:16] != 8'd9) m.fail($sformatf("underflow rows: ERRORS reads %h after nine unmatched acknowledgements at segment %0d", v, s));
    end
  endtask

  // Acknowledgements without a count that the row arithmetic never sees: an
  // epoch that no write has used since reset, a retired epoch arriving beside
  // a live acknowledgement, the counter whose last acknowledgement took an
  // exact count to zero, and a sibling counter acknowledged again by message.
  task automatic case_underflow_retired();
    logic [31:0] v;
    int          st;
    int          w;
    int          c;
    int          held;
    int          id;
    longint      at;
    w = stim.send_write(0, 1, 1);
    wait_delivered(w);
    c = stim.send_cpl(2, 3, 0);
    wait_released(c, 300);
    wait_quiet(500, "retired-epoch underflow setup");

    // a live acknowledgement on port 2 and one of the retired epoch on port 3
    held = stim.send_write(0, 2, 1, 1'b0, 1'b1);
    wait_delivered(held);
    cycles(10);
    at = cyc + 2;
    release_ack(held, at);
    id = bogus_ack(3, {2'd0, 2'd1, 7'(m.pkts[w].epoch), m.pkts[w].tag[0]}, at);
    while (m.pkts[id].acked < 0 || m.pkts[held].acked < 0) cycles(1);
    if (m.pkts[id].acked != m.pkts[held].acked) begin
      m.fail($sformatf("retired-epoch underflow: acknowledgements taken at cycles %0d and %0d, not together",
                       m.pkts[held].acked, m.pkts[id].acked));
    end
    cycles(40);
    cfg_read('h024, v, st);
    if (v[23:16] != 8'd1) m.fail($sformatf("retired-epoch underflow: ERRORS reads %h after one acknowledgement of a retired epoch", v));
    c = stim.send_cpl(2, 3, 0);
    wait_released(c, 300);
    wait_quiet(500, "retired-epoch underflow");
  endtask

  // The last acknowledgement of epoch y takes its exact count to zero in the
  // cycle in which an older epoch x with a count of three or more is served,
  // so it is not stored and y's row keeps a count of one. A second
  // acknowledgement of each of y's counters follows, and after a core reset
  // a third, while y is not pending.
  task automatic case_underflow_emptied();
    logic [31:0] v;
    int          st;
    int          x[4][4];
    int          y[4][3];
    int          c[4][2];
    int          ids[$];
    longint      at;
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) x[r][k] = stim.send_write(0, 2, 1, 1'b0, 1'b1);
      for (int k = 0; k < 4; k++) wait_delivered(x[r][k]);
      c[r][0] = stim.send_cpl(1, 2, 0);
      wait_accepted(c[r][0]);
      cycles(4);
      for (int d = 1; d <= 3; d++) y[r][d - 1] = stim.send_write(0, d, 1, 1'b0, 1'b1);
      for (int d = 0; d < 3; d++) wait_delivered(y[r][d]);
      c[r][1] = stim.send_cpl(1, 2, 0);
      wait_accepted(c[r][1]);
      cycles(10);
      at = cyc + 2;
      release_ack(y[r][0], at);
      release_ack(y[r][1], at + 10);
      release_ack(y[r][2], at + 20);
      release_ack(x[r][0], at + 20);
      for (int k = 1; k < 4; k++) release_ack(x[r][k], at + 30 + k);
      wait_released(c[r][1], 100);
      if (m.pkts[y[r][2]].acked != m.pkts[x[r][0]].acked) begin
        m.fail($sformatf("emptied-count underflow: acknowledgements taken at cycles %0d and %0d, not together",
                         m.pkts[y[r][2]].acked, m.pkts[x[r][0]].acked));
      end
      wait_quiet(500, "emptied-count underflow setup");
    end

    for (int r = 0; r < 4; r++) begin
      for (int d = 1; d <= 3; d++) begin
        ids.push_back(bogus_ack(d, {2'd0, 2'(d), 7'(m.pkts[y[r][0]].epoch), m.pkts[y[r][0]].tag[0]},
                                cyc + 30 * ids.size()));
      end
    end
    foreach (ids[i]) while (m.pkts[ids[i]].acked < 0) cycles(1);
    cycles(40);
    cfg_read('h024, v, st);
    if (v[23:16] != 8'd12) m.fail($sformatf("emptied-count underflow: ERRORS reads %h after 12 acknowledgements of finished counters", v));

    start_core_reset(16);
    wait_core_reset_end();
    wait_quiet(500, "core reset before the unused-epoch underflow");
    program_standard(1);
    cfg_write('h002, 32'h0000_0021);
    ids.delete();
    for (int r = 0; r < 4; r++) begin
      for (int d = 1; d <= 3; d++) begin
        ids.push_back(bogus_ack(d, {2'd0, 2'(d), 7'(m.pkts[y[r][0]].epoch), 1'b0}, cyc + 30 * ids.size()));
      end
    end
    foreach (ids[i]) while (m.pkts[ids[i]].acked < 0) cycles(1);
    cycles(40);
    cfg_read('h024, v, st);
    if (v[23:16] != 8'd12) m.fail($sformatf("underflow after reset: ERRORS reads %h after 12 acknowledgements of epochs unused since reset", v));
  endtask

  task automatic case_underflow_messages();
    logic [31:0] v;
    int          st;
    int          w[2];
    int          c;
    logic [11:0] slot[4];
    for (int e = 0; e < 2; e++) begin
      w[e] = stim.send_write(1, -1, 1);
      wait_delivered(w[e]);
      c = stim.send_cpl(2, 3, 0);
      wait_accepted(c);
      while (m.pkts[w[e]].acked < 0) cycles(1);
      wait_released(c, 300);
    end
    wait_quiet(500, "message underflow setup");
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 3; k++) begin
        slot = '{{2'd1, 2'd1, 7'(m.pkts[w[e]].epoch), m.pkts[w[e]].tag[0]}, 12'h0, 12'h0, 12'h0};
        rx_extra.push_back(m.message(0, 4'b0001, slot));
        m.exp_underflow++;
        while (rx_extra.size() > 0 || rx_busy) cycles(1);
        cycles(30);
      end
    end
    cycles(10);
    cfg_read('h024, v, st);
    if (v[23:16] != 8'd6) m.fail($sformatf("message underflow: ERRORS reads %h after six acknowledgements of finished sibling counters", v));
  endtask

  // The closing row of segment 1 holds one write for segment 2 and one for
  // the sibling, and the first is acknowledged before the close. The
  // sibling's acknowledgement is sent at a sweep of offsets, so that its
  // slot reaches the tracker in the cycle in which the settled total of one
  // is loaded into the count. That slot has a count.
  task automatic case_underflow_slot_load();
    logic [31:0] v;
    int          st;
    logic [11:0] slot[4];
    cfg_read('h024, v, st);
    for (int d = 0; d < 48; d++) begin
      int     w;
      int     sib;
      int     c;
      longint at;
      w   = stim.send_write(1, 2, 1, 1'b0, 1'b1);
      sib = stim.send_write(1, -1, 1, 1'b0, 1'b1);
      wait_delivered(w);
      wait_delivered(sib);
      release_ack(w, cyc + 1);
      while (m.pkts[w].acked < 0) cycles(1);
      cycles(10);
      at = cyc + 20 + d / 16;
      c  = stim.send_cpl(2, 3, 0);
      m.pkts[c].not_before = at;
      while (cyc < at + d % 16 - 16) cycles(1);
      slot = '{m.pkts[sib].tag, 12'h0, 12'h0, 12'h0};
      rx_extra.push_back(m.message(0, 4'b0001, slot));
      while (rx_extra.size() > 0 || rx_busy) cycles(1);
      sibling_acked(sib, last_rx_transfer);
      wait_released(c, 300);
      wait_quiet(500, "slot at the settled load");
      cycles(10);
      cfg_read('h024, v, st);
      if (v[23:16] != 8'd0) begin
        m.fail($sformatf("slot at the settled load, offset %0d: ERRORS reads %h after acknowledgements that each had a count", d, v));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------
  task automatic test_config();
    logic [31:0] v;
    int          st;
    int          w;
    weft_packet  bogus;
    int          bad_index[4];
    calm();

    // reset values, unknown indices
    for (int i = 0; i <= 2; i++) cfg_read(i, v, st);
    for (int i = 'h10; i <= 'h1B; i++) cfg_read(i, v, st);
    bad_index = '{'h003, 'h00F, 'h025, 'h3FF};
    foreach (bad_index[k]) cfg_read(bad_index[k], v, st);
    cfg_write('h3FE, 32'hDEAD_BEEF);
    cfg_read('h024, v, st);

    // programming and read-back
    program_standard(1);
    cfg_write('h002, 32'h0000_0021);
    for (int i = 0; i <= 2; i++) cfg_read(i, v, st);
    for (int i = 'h10; i <= 'h1B; i++) cfg_read(i, v, st);
    check_status_idle("after programming");

    // dropped headers are counted, and the count clears on read
    void'(stim.send_dropped(1, 4));
    void'(stim.send_dropped(2, 4));
    void'(stim.send_dropped(3, 4));
    void'(stim.send_dropped(0, 5));
    void'(stim.send_dropped(2, 7));
    wait_quiet(500, "dropped headers");
    cfg_read('h024, v, st);
    if (v[7:0] != 8'd5) m.fail($sformatf("ERRORS reads %h after five dropped headers", v));
    cfg_read('h024, v, st);

    // the dropped count stops at 0xFF
    for (int k = 0; k < 300; k++) void'(stim.send_dropped(1 + k % 3, 4 + (k / 3) % 4));
    wait_quiet(1000, "dropped headers past the count limit");
    cycles(20);
    cfg_read('h024, v, st);
    if (v[7:0] != 8'hFF) m.fail($sformatf("ERRORS reads %h after 300 dropped headers", v));
    cfg_read('h024, v, st);
    if (v[7:0] != 8'h00) m.fail($sformatf("ERRORS reads %h after the clearing read", v));

    // an acknowledgement with no count behind it
    w = stim.send_write(3, 1, 1);
    wait_delivered(w);
    wait_quiet(500, "underflow setup");
    bogus          = stim.make(0, 3);
    // the open epoch of segment 3 holds no write for segment 2
    bogus.tag      = {2'd3, 2'd2, 7'(m.pkts[w].epoch), m.pkts[w].tag[0]};
    bogus.accepted = cyc;
    bogus.delivered = cyc;
    bogus.beats    = 0;
    bogus.dropped  = 1'b1;
    sb.ack_pending[2].push_back(bogus.id);
    m.exp_underflow++;
    cycles(20);
    cfg_read('h024, v, st);
    if (v[23:16] != 8'd1) m.fail($sformatf("ERRORS reads %h after one acknowledgement with no count", v));
    for (int k = 0; k < 10; k++) begin
      int c;
      w = stim.send_write(3, 1, 1);
      wait_delivered(w);
      c = stim.send_cpl(0, 2, 0);
      wait_released(c, 300);
    end
    wait_quiet(1000, "underflow");
    check_status_idle("after underflow");
    case_underflow_open();
    case_underflow_rows();
    case_underflow_retired();
    case_underflow_messages();
    case_underflow_slot_load();
    case_underflow_emptied();
    check_status_idle("after underflow in every row");

    // configuration writes in mid-traffic
    traffic_load  = 60;
    sibling_share = 10;
    bad_headers   = 1'b1;
    ack_delay_max = 8;
    traffic_on    = 1'b1;
    cycles(200);
    cfg_write('h012, 32'h300);
    cfg_write('h013, 32'h3FF);
    cfg_write('h014, 32'h200);
    cfg_write('h015, 32'h2FF);
    cycles(200);
    cfg_write('h019, 32'h0000_3F30);
    cfg_write('h01A, 32'h0000_2F20);
    cycles(200);
    cfg_write('h001, 32'd3);
    cycles(200);
    cfg_write('h002, 32'd40);
    cfg_write('h010, 32'h100);
    cfg_write('h011, 32'h1FF);
    cycles(200);
    traffic_on = 1'b0;
    wait_quiet(3000, "configuration in mid-traffic");
    for (int i = 0; i <= 2; i++) cfg_read(i, v, st);
    for (int i = 'h10; i <= 'h1B; i++) cfg_read(i, v, st);
    check_status_idle("after traffic");
    cfg_read('h024, v, st);

    // every register back at its reset value after a reset on scan_clk
    scan_clock_reset();
    for (int i = 0; i <= 2; i++) cfg_read(i, v, st);
    for (int i = 'h10; i <= 'h1B; i++) cfg_read(i, v, st);
    check_status_idle("after a reset on scan_clk");
    cfg_read('h024, v, st);
  endtask

  // ----------------------------------------------------------------------------
  // Acknowledgements from before a core reset
  // ----------------------------------------------------------------------------
  // The bridges are reset with the block, so the acknowledgement of the write
  // between segments from before the reset never comes. The sibling's
  // acknowledgement does, and the new writes wait at their port until the
  // handshake has discarded it.
  // A done owed after a received link reset waits for the acknowledgement
  // of every write from the sibling, here one held at its egress bridge
  task automatic case_done_waits_for_foreign();
    logic [11:0] none[4];
    int          link;
    int          w;
    int          dones;
    link = int'(m.die_link);
    none = '{12'h0, 12'h0, 12'h0, 12'h0};
    w    = stim.send_write(link, (link + 1) % 4, 1, 1'b1, 1'b1);
    wait_delivered(w);
    cycles(10);
    dones = sb.link_dones_seen;
    rx_extra.push_back(m.message(1, 4'b0000, none));
    while (rx_extra.size() > 0 || rx_busy) cycles(1);
    cycles(80);
    if (sb.link_dones_seen != dones) begin
      m.fail($sformatf("done waits for the sibling's writes: done sent by cycle %0d with write %0d unacknowledged", cyc, w));
    end
    release_ack(w, cyc + 1);
    wait_quiet(1000, "done waits for the sibling's writes");
    wait_dones(dones + 1);
    if (sb.link_dones_seen != dones + 1) begin
      m.fail($sformatf("done waits for the sibling's writes: %0d dones sent after the acknowledgement, one expected",
                       sb.link_dones_seen - dones));
    end
  endtask

  // Release bound while the link is quiet. The sibling stays silent after
  // its link reset, so the die-link segment alone takes headers for some
  // thousands of cycles. The quiet port takes no posted
  // write of its own devices, so every write there comes from the sibling.
  // Completions wait on an exact count, a count of three acknowledged at
  // three ports in one cycle, and a count of three acknowledged at one port
  // in turn, and each must release within 8 cycles of its last
  // acknowledgement.
  task automatic case_quiet_release_bound();
    logic [11:0] none[4];
    logic [31:0] v;
    int          st;
    int          link;
    int          measured;
    int          worst;
    string       what;
    link = int'(m.die_link);
    none = '{12'h0, 12'h0, 12'h0, 12'h0};
    what = "release bound while the link is quiet";
    rx_extra.push_back(m.message(1, 4'b0000, none));
    while (rx_extra.size() > 0 || rx_busy) cycles(1);
    sib_silent = 1'b1;

    // past the link event and the sweep of the closed rows
    cycles(200);
    measured = 0;
    worst    = 0;
    for (int round = 0; round < 24; round++) begin
      int     w[3];
      int     size;
      int     c;
      longint last;
      size = (round % 3 == 0) ? 1 : 3;
      for (int k = 0; k < size; k++) begin
        int t;
        t    = (round % 3 == 2) ? (link + 1) % 4 : (link + 1 + k) % 4;
        w[k] = stim.send_write(link, t, 1, 1'b1, 1'b1);
      end
      for (int k = 0; k < size; k++) wait_delivered(w[k]);
      c = stim.send_cpl(link, (link + 1 + round % 3) % 4, 0);
      wait_accepted(c);
      cycles(120);
      check_held(c, what);
      for (int k = 0; k < size; k++) release_ack(w[k], cyc + 2);
      wait_released(c, 200);
      last = 0;
      for (int k = 0; k < size; k++) if (m.pkts[w[k]].acked > last) last = m.pkts[w[k]].acked;
      check_release_within(c, last, 8, what);
      if (m.pkts[c].rel_valid >= 0) begin
        measured++;
        if (m.pkts[c].rel_valid - last > worst) worst = int'(m.pkts[c].rel_valid - last);
      end
      cycles(20);
    end
    if (!sib_done_owed) begin
      m.fail($sformatf("%s: this die's reply not taken by cycle %0d", what, cyc));
    end
    $display("bench: %0d releases measured while the link was quiet, to cycle %0d, worst %0d cycles", measured, cyc, worst);
    sib_silent = 1'b0;
    wait_quiet(1000, what);
  endtask

  // ----------------------------------------------------------------------------
  // Completions behind a write to the sibling across a link reset
  // ----------------------------------------------------------------------------
  // The sibling holds its acknowledgement of the write, so its done comes
  // only after it. The first round resets clk_d2d with the write delivered,
  // the second takes the sibling's link reset with the write still held at
  // the die-link egress. The completion must wait for the acknowledgement,
  // which the link reset discards, in both.
  task automatic case_sibling_write_across_link_reset();
    logic [11:0] none[4];
    logic [31:0] v;
    int          st;
    int          link;
    int          w;
    int          c;
    string       what;
    calm();
    link = int'(m.die_link);
    none = '{12'h0, 12'h0, 12'h0, 12'h0};

    for (int round = 0; round < 2; round++) begin
      what = (round == 0) ? "write to the sibling across a clk_d2d reset"
                          : "write to the sibling held inside across the sibling's link reset";
      cfg_read('h024, v, st);
      hdr_block[link] = (round == 1);
      w = stim.send_write((link + 1) % 4, -1, 1, 1'b0, 1'b1);
      if (round == 0) wait_delivered(w);
      else            wait_accepted(w);
      c = stim.send_cpl((link + 2) % 4, (link + 3) % 4, 0);
      wait_accepted(c);
      cycles(100);
      if (round == 0) begin
        start_d2d_reset(20);
        wait_d2d_reset_end();
      end else begin
        rx_extra.push_back(m.message(1, 4'b0000, none));
        while (rx_extra.size() > 0 || rx_busy) cycles(1);
      end
      cycles(250);
      check_held(c, what);
      if (round == 1) begin
        hdr_block[link] = 1'b0;
        wait_delivered(w);
        cycles(100);
        check_held(c, what);
      end
      release_ack(w, cyc + 1);
      wait_released(c, 1000);
      if (m.pkts[c].rel_valid >= 0 && (m.pkts[w].acked < 0 || m.pkts[c].rel_valid <= m.pkts[w].acked)) begin
        m.fail($sformatf("%s: completion %0d released at cycle %0d, write %0d acknowledged at cycle %0d", what, c,
                         m.pkts[c].rel_valid, w, m.pkts[w].acked));
      end
      $display("bench: %s, acknowledgement at cycle %0d, release at cycle %0d", what, m.pkts[w].acked,
               m.pkts[c].rel_valid);
      wait_quiet(2000, what);
      m.errors_uncertain = 1'b1;
      cfg_read('h024, v, st);
      if (v[15:8] != 8'd1 || v[23:16] != 8'd0) begin
        m.fail($sformatf("%s: ERRORS reads %h, one discarded acknowledgement and no underflow expected", what, v));
      end
    end
  endtask

  task automatic test_stale_acks();
    int          ws;
    int          wl;
    int          ns;
    int          nl;
    int          c;
    logic [31:0] v;
    int          st;
    calm();
    keep_stale = 1'b1;
    program_standard(2);
    ws = stim.send_write(0, -1, 1, 1'b0, 1'b1);
    wl = stim.send_write(0, 1, 1, 1'b0, 1'b1);
    wait_delivered(ws);
    wait_delivered(wl);
    start_core_reset(16);
    wait_core_reset_end();
    program_standard(2);
    ns = stim.send_write(0, -1, 1, 1'b0, 1'b1);
    nl = stim.send_write(0, 1, 1, 1'b0, 1'b1);
    c  = stim.send_cpl(3, 2, 0);
    cycles(40);
    if (m.pkts[ns].accepted >= 0 || m.pkts[nl].accepted >= 0 || m.pkts[c].accepted >= 0) begin
      m.fail("stale acknowledgements: a header was taken before the sibling answered the link reset");
    end
    release_ack(ws, cyc);
    wait_delivered(ns);
    wait_delivered(nl);
    wait_accepted(c);
    $display("bench: tags before the core reset %h %h, after it %h %h", m.pkts[ws].tag, m.pkts[wl].tag,
             m.pkts[ns].tag, m.pkts[nl].tag);
    cycles(60);
    check_held(c, "acknowledgements from before a core reset");
    release_ack(ns, cyc);
    release_ack(nl, cyc);
    wait_quiet(1000, "stale acknowledgements");
    m.errors_uncertain = 1'b1;
    cfg_read('h024, v, st);
    if (v[15:8] != 8'd1) m.fail($sformatf("stale acknowledgements: ERRORS reads %h, one discarded acknowledgement expected", v));
    case_done_waits_for_foreign();
    case_quiet_release_bound();
    case_sibling_write_across_link_reset();
  endtask

  // ----------------------------------------------------------------------------
  // Link reset with writes at the die-link port
  // ----------------------------------------------------------------------------
  // Six own writes behind a blocked egress fill the die-link input, so the
  // sibling's write waits at the port when its link-reset message arrives.
  task automatic test_sibling_port();
    logic [11:0] none[4];
    int          link;
    int          w;
    int          dones;
    calm();
    link = 1;
    none = '{12'h0, 12'h0, 12'h0, 12'h0};
    program_standard(link);
    hdr_block[2] = 1'b1;
    for (int i = 0; i < 6; i++) void'(stim.send_write(link, 2));
    w = stim.send_write(link, 3, 1, 1'b1);
    cycles(60);
    if (m.pkts[w].accepted >= 0) m.fail("sibling port: the write was taken before the link reset, so the case is not set up");
    dones = sb.link_dones_seen;
    rx_extra.push_back(m.message(1, 4'b0000, none));
    while (rx_extra.size() > 0 || rx_busy) cycles(1);
    cycles(100);
    if (sb.link_dones_seen != dones) begin
      m.fail($sformatf("sibling port: done sent by cycle %0d while write %0d waits at the die-link port", cyc, w));
    end
    hdr_block[2] = 1'b0;
    wait_quiet(2000, "sibling port");
    wait_dones(dones + 1);
    if (sb.link_dones_seen != dones + 1) begin
      m.fail($sformatf("sibling port: %0d dones sent, one expected", sb.link_dones_seen - dones));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Own writes to the sibling while the link is quiet
  // ----------------------------------------------------------------------------
  // The reply waits in the transmit FIFO, so the sibling's done follows the
  // acknowledgement of every write that left the die-link egress meanwhile.
  task automatic test_quiet_writes();
    logic [11:0] none[4];
    int          link;
    int          w;
    int          c;
    calm();
    link = 1;
    none = '{12'h0, 12'h0, 12'h0, 12'h0};
    program_standard(link);
    tx_block = 1'b1;
    rx_extra.push_back(m.message(1, 4'b0000, none));
    while (rx_extra.size() > 0 || rx_busy) cycles(1);
    cycles(20);
    w = stim.send_write(link, -1);
    c = stim.send_cpl(link, 2);
    cycles(200);
    if (m.pkts[w].accepted >= 0) begin
      m.fail($sformatf("quiet writes: write %0d for the sibling taken at cycle %0d while the link is quiet", w,
                       m.pkts[w].accepted));
    end
    tx_block = 1'b0;
    wait_released(c, 3000);
    wait_quiet(2000, "quiet writes");
  endtask

  // ----------------------------------------------------------------------------
  // Writes from the sibling after a core reset of this die
  // ----------------------------------------------------------------------------
  // With DIE_LINK at 0, a core reset empties every window, and the sibling
  // writes to an address that was in segment 1's window.
  function automatic int sibling_write_to_old_window(int beats, bit hold);
    int w;
    w = stim.send_write(0, -1, beats, 1'b1, hold);
    m.pkts[w].hdr[51:20] = 32'h200 + 32'(stim.rnd(256));
    return w;
  endfunction

  // Two such writes are taken by the quiet die-link port while its egress
  // is held, and the link leaves the quiet state before they could leave.
  // An own write for the sibling and a completion for the sibling follow,
  // both tagged in segment 0's epoch 0, and only then would the sibling
  // acknowledge the two writes if they had been sent back to it. The
  // completion must wait for the own write's acknowledgement.
  task automatic case_unrouted_passing();
    int    f[2];
    int    w;
    int    c;
    string what;
    calm();
    program_standard(0);
    what = "completion behind an own write, writes from the sibling after a core reset";
    start_core_reset(20);
    hdr_block[0] = 1'b1;
    for (int k = 0; k < 2; k++) f[k] = sibling_write_to_old_window(1, 1'b1);
    wait_core_reset_end();
    for (int k = 0; k < 2; k++) wait_accepted(f[k]);
    for (int n = 0; n < 400 && link_quiet_seen(); n++) cycles(1);
    if (link_quiet_seen()) m.fail($sformatf("%s: the link is still quiet at cycle %0d", what, cyc));
    hdr_block[0] = 1'b0;
    cycles(20);
    hdr_block[0] = 1'b1;
    w = stim.send_write(0, -1, 1);
    wait_accepted(w);
    cycles(4);
    c = stim.send_cpl(2, -1, 0);
    wait_accepted(c);
    cycles(4);
    for (int k = 0; k < 2; k++) release_ack(f[k], cyc + 1);
    cycles(200);
    check_held(c, what);
    hdr_block[0] = 1'b0;
    wait_released(c, 1000);
    if (m.pkts[c].rel_valid >= 0 && (m.pkts[w].acked < 0 || m.pkts[c].rel_valid <= m.pkts[w].acked)) begin
      m.fail($sformatf("%s: completion %0d released at cycle %0d, write %0d acknowledged at cycle %0d", what, c,
                       m.pkts[c].rel_valid, w, m.pkts[w].acked));
    end
    $display("bench: %s, write %0d accepted at cycle %0d and acknowledged at cycle %0d, completion %0d accepted at cycle %0d and released at cycle %0d",
             what, w, m.pkts[w].accepted, m.pkts[w].acked, c, m.pkts[c].accepted, m.pkts[c].rel_valid);
    wait_quiet(2000, what);
    for (int k = 0; k < 2; k++) check_not_delivered(f[k], what);
    m.errors_uncertain = 1'b1;
    check_dropped_count(2, what);
    program_standard(0);
  endtask

  // The handshake ends while every window is empty, and one write from the
  // sibling arrives. A sibling that carries this block would send such a
  // write back once more, with this die's tag as its foreign tag, and never
  // acknowledge that tag. A completion between two segments of this die
  // must still be released.
  task automatic case_unrouted_waiting();
    int    f;
    int    r;
    int    c;
    string what;
    calm();
    program_standard(0);
    what = "completion after a write from the sibling with no window";
    start_core_reset(20);
    wait_core_reset_end();
    for (int n = 0; n < 400 && link_quiet_seen(); n++) cycles(1);
    if (link_quiet_seen()) m.fail($sformatf("%s: the link is still quiet at cycle %0d", what, cyc));
    f = sibling_write_to_old_window(1, 1'b1);
    wait_accepted(f);
    cycles(100);
    program_standard(0);
    if (m.pkts[f].delivered >= 0) begin
      r = stim.send_write(0, 1, 1, 1'b1);
      m.pkts[r].ftag = m.pkts[f].tag;
      wait_delivered(r);
    end
    c = stim.send_cpl(2, 3, 0);
    wait_accepted(c);
    wait_released(c, 5000);
    $display("bench: %s, completion %0d accepted at cycle %0d and released at cycle %0d", what, c, m.pkts[c].accepted,
             m.pkts[c].rel_valid);
    wait_quiet(2000, what);
    check_not_delivered(f, what);
    m.errors_uncertain = 1'b1;
    check_dropped_count(1, what);
  endtask

  // Core resets in mid-traffic while the sibling writes at the die-link
  // port. The windows stay empty for a while after each reset, so many of
  // the sibling's writes find no window, and the traffic runs on while
  // they are written again.
  task automatic case_unrouted_resets();
    logic [31:0] v;
    int          st;
    int          expected;
    int          first;
    int          unrouted;
    calm();
    program_standard(0);
    first         = m.pkts.size();
    traffic_load  = 70;
    sibling_share = 20;
    ack_delay_max = 10;
    sib_delay_max = 30;
    traffic_on    = 1'b1;
    for (int round = 0; round < 4; round++) begin
      cycles(300 + stim.rnd(300));
      start_core_reset(16 + stim.rnd(8));
      wait_core_reset_end();
      cycles(50 + stim.rnd(300));
      program_standard(0);
    end
    cycles(300);
    traffic_on = 1'b0;
    release_all_holds();
    wait_quiet(6000, "core resets with the sibling writing");
    check_status_idle("after core resets with the sibling writing");
    expected = m.exp_dropped;
    m.errors_uncertain = 1'b1;
    cfg_read('h024, v, st);
    if (v[7:0] != m.saturated(expected)) begin
      m.fail($sformatf("core resets with the sibling writing: ERRORS reads %h, %0d dropped headers expected", v, expected));
    end
    unrouted = 0;
    for (int i = first; i < m.pkts.size(); i++) if (m.pkts[i].dropped && m.pkts[i].ftag_valid) unrouted++;
    $display("bench: %0d core resets with the sibling writing, %0d of its writes found no window, %0d headers dropped since the last reset",
             core_reset_events, unrouted, expected);
  endtask

  // A memory read of the die-link segment's own device follows a write
  // from the sibling that no window takes, whose beat is held in the
  // bridge. The read waits until the dropped write leaves the posted queue,
  // which needs its beat, and then leaves. A read of segment 1 is sent
  // alongside as a control.
  task automatic case_unrouted_read();
    int     f[1];
    int     r;
    int     control;
    string  what;
    calm();
    program_standard(0);

    what     = "read behind a dropped write whose beat is held";
    beat_gap = 100;
    f[0]     = stim.send_write(0, -1, 1, 1'b1);
    r        = stim.send_read(0, 1);
    control  = stim.send_read(1, 2);
    wait_accepted(f[0]);
    wait_accepted(r);
    wait_accepted(control);
    cycles(40);
    $display("bench: %s, read %0d accepted at cycle %0d, delivered at %0d, control read %0d delivered at %0d, cycle %0d",
             what, r, m.pkts[r].accepted, m.pkts[r].delivered, control, m.pkts[control].delivered, cyc);
    if (m.pkts[r].delivered >= 0) begin
      m.fail($sformatf("%s: read %0d delivered at cycle %0d, ahead of dropped write %0d, whose beat is still held",
                       what, r, m.pkts[r].delivered, f[0]));
    end
    if (m.pkts[control].delivered < 0) begin
      m.fail($sformatf("%s: control read %0d of segment 1 still waits at cycle %0d", what, control, cyc));
    end
    beat_gap = 0;
    wait_quiet(2000, what);
    if (m.pkts[r].delivered < 0) begin
      m.fail($sformatf("%s: read %0d never delivered after dropped write %0d left", what, r, f[0]));
    end
    check_not_delivered(f[0], what);
    m.errors_uncertain = 1'b1;
  endtask

  // Writes from the sibling that no window takes arrive at the die-link
  // port, one a cycle, and mark its open epoch as holding writes. Completions
  // between the other segments close that epoch, although no write on the
  // die is outstanding, so each must show its release within 16 cycles of
  // the edge that accepted it. A completion is sent on each of segments 1
  // to 3 in turn, every few cycles.
  task automatic case_unrouted_closes();
    int     c[$];
    int     f;
    int     worst;
    int     worst_id;
    int     late;
    int     gap;
    string  what;
    calm();
    program_standard(0);
    what = "completions closing epochs that hold only dropped writes";
    if (!$value$plusargs("cpl_gap=%d", gap)) gap = 2;
    for (int n = 0; n < 600; n++) begin
      if (stim.stream[0].size() < 4 && !$test$plusargs("no_drop")) f = stim.send_write(0, -1, 1, 1'b1);
      if (n % gap == 0 && n < 560) c.push_back(stim.send_cpl(1 + (n / gap) % 3, 1 + (n / gap + 1) % 3, 0));
      cycles(1);
    end
    wait_quiet(4000, what);
    worst    = 0;
    worst_id = -1;
    late     = 0;
    foreach (c[i]) begin
      int d;
      d = int'(m.pkts[c[i]].rel_valid - m.pkts[c[i]].accepted);
      if (d > worst) begin
        worst    = d;
        worst_id = c[i];
      end
      if (d > 16) begin
        late++;
        if (late <= 5) begin
          m.fail($sformatf("%s: completion %0d (segment %0d) accepted at cycle %0d, release shown at cycle %0d, %0d cycles",
                           what, c[i], m.pkts[c[i]].src, m.pkts[c[i]].accepted, m.pkts[c[i]].rel_valid, d));
        end
      end
    end
    $display("bench: %s, %0d completions, %0d later than 16 cycles after acceptance, worst %0d (completion %0d)",
             what, c.size(), late, worst, worst_id);
    m.errors_uncertain = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Random traffic with stalls on every channel
  // ----------------------------------------------------------------------------
  task automatic test_ordering();
    logic [31:0] v;
    int          st;
    calm();
    program_standard(stim.rnd(4));
    stormy();
    traffic_on = 1'b1;
    for (int k = 0; k < 8; k++) begin
      cycles(400 + stim.rnd(200));
      if (stim.chance(50)) begin
        tx_block = 1'b1;
        cycles(60);
        tx_block = 1'b0;
      end
      if (stim.chance(50)) begin
        rel_stall = 90;
        cycles(40);
        rel_stall = 15;
      end
      cfg_read('h020 + stim.rnd(4), v, st);
    end
    traffic_on = 1'b0;
    release_all_holds();
    wait_quiet(6000, "random traffic");
    calm();
    check_status_idle("after random traffic");
    cfg_read('h024, v, st);
  endtask

  // ----------------------------------------------------------------------------
  // Bursts of acknowledgements
  // ----------------------------------------------------------------------------
  // Every held acknowledgement is handed to a random port at once. The one
  // that a port presents stays at its head.
  function automatic void release_ack_burst();
    int moved[$];
    for (int t = 0; t < 4; t++) begin
      int kept[$];
      for (int i = 0; i < sb.ack_pending[t].size(); i++) begin
        int id;
        id = sb.ack_pending[t][i];
        if (i != ack_cur[t] && m.pkts[id].hold_ack) moved.push_back(id);
        else                                        kept.push_back(id);
        if (i == ack_cur[t]) ack_cur[t] = kept.size() - 1;
      end
      sb.ack_pending[t] = kept;
    end
    foreach (moved[i]) begin
      release_ack(moved[i], cyc);
      sb.ack_pending[stim.rnd(4)].push_back(moved[i]);
    end
  endfunction

  // Posted writes between segments at 0.9 headers a cycle on every segment,
  // and a completion between segments every three to five cycles. The
  // bridges hold every acknowledgement for 200 to 600 cycles and then return
  // them all together. Every completion is measured against the release
  // bound, since nothing else shares the ports.
  localparam int BURST_SEEDS[4]  = '{53, 34, 40, 60};
  localparam int BURST_ROUNDS    = 20;

  task automatic case_ack_bursts(int burst_seed, int rounds);
    longint hold_end;
    longint next_cpl;
    stim.reseed(burst_seed);
    next_cpl = cyc;
    for (int r = 0; r < rounds; r++) begin
      hold_end = cyc + 200 + stim.rnd(401);
      while (cyc < hold_end) begin
        for (int s = 0; s < 4; s++) begin
          if (stim.stream[s].size() < 6 && stim.chance(90)) void'(stim.send_write(s, stim.other_segment(s), 1, 1'b0, 1'b1));
        end
        if (cyc >= next_cpl) begin
          int s;
          int c;
          s = stim.rnd(4);
          c = stim.send_cpl(s, stim.other_segment(s), 0);
          if (c >= 0) m.pkts[c].measure_crowded = 1'b1;
          next_cpl = cyc + 3 + stim.rnd(3);
        end
        cycles(1);
      end
      release_ack_burst();
    end
    cycles(100);
    release_ack_burst();
    wait_quiet(20000, "bursts of acknowledgements");
    $display("bench: %0d bursts of acknowledgements with seed %0d done at cycle %0d", rounds, burst_seed, cyc);
  endtask

  // The first seed must start right after programming, the state from
  // which it was chosen
  task automatic case_ack_burst_seeds();
    foreach (BURST_SEEDS[k]) case_ack_bursts(BURST_SEEDS[k], BURST_ROUNDS);
  endtask

  // one seed, for a search over seeds outside the listed runs
  task automatic test_ack_bursts();
    int rounds;
    calm();
    program_standard(2);
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 60;
    case_ack_bursts(seed, rounds);
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------
  task automatic finish_test();
    wait_quiet(20000, "the end of the test");
    cycles(20);
    m.evaluate(1'b1);
    m.report_watched();
    sb.final_check();
    $display("bench: %0d packets, %0d completions checked for order, release bound measured on %0d (worst %0d cycles), %0d not measured",
             m.pkts.size(), m.order_checked, m.latency_checked, m.latency_worst, m.latency_waived);
    $display("bench: %0d core resets, %0d clk_d2d resets, %0d messages, %0d cycles", core_reset_events,
             d2d_reset_events, sb.messages_seen, cyc);
    if (m.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", m.errors, test_name);
    end
    $finish(0);
  endtask

  initial begin
    real limit_ns;
    m  = new();
    sb = new(m);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    stim = new(m, sb, seed);

    cyc               = -1;
    dcyc              = -1;
    quiet_from        = 0;
    rx_busy           = 1'b0;
    rx_message        = '0;
    rx_hold_until     = 0;
    sib_done_taken    = -1;
    sib_done_owed     = 1'b0;
    sib_done_mark     = 0;
    sib_done_echo     = '0;
    sib_in_reset      = 1'b0;
    keep_stale        = 1'b0;
    traffic_load      = 50;
    last_tx_ack       = -1;
    last_rx_transfer  = -1;
    core_reset_events = 0;
    d2d_reset_events  = 0;
    for (int s = 0; s < 4; s++) begin
      hdr_cur[s]          = -1;
      mwr_accepted[s]     = 0;
      mwr_beat_started[s] = 0;
      beat_pkt[s]         = -1;
      beat_index[s]       = 0;
      beat_is_cpl[s]      = 1'b0;
      ack_cur[s]          = -1;
      beats_accepted[s]   = 0;
      headers_accepted[s] = 0;
      beat_idle[s]        = 0;
      beat_refused[s]     = 0;
      header_refused[s]   = 0;
      ack_refused[s]      = 0;
      last_rid_tag[s]     = -1;
      out_np_stop[s]      = 1'b0;
    end
    calm();
    idle_core_inputs();
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    d2d_tx_ready       = 1'b0;
    d2d_rx_valid       = 1'b0;
    d2d_rx_data        = '0;

    // power-on reset of both domains
    rst_core_n         = 1'b0;
    rst_d2d_n          = 1'b0;
    core_reset_request = 0;
    d2d_reset_request  = 0;
    core_reset_left    = 20;
    d2d_reset_left     = 24;
    core_reset_age     = 0;
    d2d_reset_age      = 0;

    limit_ns = 400000.0;
    if (test_name == "overflow") limit_ns = 400000.0;
    fork
      begin
        #(limit_ns);
        m.fail($sformatf("watchdog: test %s still running at %0.0f ns (cycle %0d)", test_name, limit_ns, cyc));
        report_stuck();
        $display("BENCH FAIL: watchdog");
        $finish(0);
      end
    join_none

    while (!rst_core_n || !rst_d2d_n) cycles(1);
    cycles(4);
    $display("bench: test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":      test_workload();
      "review":        test_review();
      "resets":        test_resets();
      "reset_lengths": test_reset_lengths();
      "limits":        test_limits();
      "overflow":      test_overflow();
      "config":        test_config();
      "stale_acks": begin
        test_stale_acks();
        test_sibling_port();
        test_quiet_writes();
        case_unrouted_passing();
        case_unrouted_waiting();
        case_unrouted_read();
        case_unrouted_closes();
      end
      "ordering":      test_ordering();
      "unrouted_passing": case_unrouted_passing();
      "unrouted_waiting": case_unrouted_waiting();
      "unrouted_resets":  case_unrouted_resets();
      "unrouted_read":    case_unrouted_read();
      "unrouted_closes":  case_unrouted_closes();
      "ack_bursts":    test_ack_bursts();
      default:         m.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
