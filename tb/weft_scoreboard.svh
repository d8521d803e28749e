// ============================================================================
// weft_scoreboard.svh : checks every block output against the model
// ============================================================================

class weft_scoreboard;

  weft_ref_model m;

  // ----------------------------------------------------------------------------
  // Egress state
  // ----------------------------------------------------------------------------
  int           exp_beats[4][$];
  logic [256:0] early_beats[4][$];
  int           last_mwr_order[4][4];
  longint       last_cpl_release[4][4];
  int           first_open[4];
  bit           hdr_waiting[4];
  int           late_reads[4];
  logic [127:0] hdr_previous[4];

  // ----------------------------------------------------------------------------
  // Work handed to the bench drivers
  // ----------------------------------------------------------------------------
  int           ack_pending[4][$];
  int           sib_pending[$];
  int           link_resets_sent;
  int           link_replies_seen;
  int           link_dones_seen;
  int           cpl_data[4][$];
  int           handle_owner[4][256];

  // ----------------------------------------------------------------------------
  // Release port and messages
  // ----------------------------------------------------------------------------
  bit           rel_waiting[4];
  logic [7:0]   rel_handle[4];
  int           ftag_expected[int];
  int           ftag_forgiven[int];
  int           drop_candidate[int];
  int           unrouted_left;
  bit           expect_link_reset;
  logic [63:0]  first_message;
  longint       first_message_cycle;
  int           resets_ended;
  int           link_resets_seen;
  int           messages_seen;
  int           cfg_by_seq[int];
  int           first_waiting;

  function new(weft_ref_model model);
    m = model;
    for (int s = 0; s < 4; s++) begin
      for (int h = 0; h < 256; h++) handle_owner[s][h] = -1;
    end
    expect_link_reset   = 1'b0;
    first_message       = '0;
    first_message_cycle = -1;
    resets_ended        = 0;
    link_resets_seen    = 0;
    link_resets_sent    = 0;
    link_replies_seen   = 0;
    link_dones_seen     = 0;
    messages_seen       = 0;
    unrouted_left       = 0;
    clear_egress();
  endfunction

  function void clear_egress();
    for (int s = 0; s < 4; s++) begin
      exp_beats[s].delete();
      early_beats[s].delete();
      ack_pending[s].delete();
      cpl_data[s].delete();
      first_open[s]   = 0;
      first_waiting   = 0;
      hdr_waiting[s]  = 1'b0;
      late_reads[s]   = 0;
      rel_waiting[s]  = 1'b0;
      for (int t = 0; t < 4; t++) begin
        last_mwr_order[s][t]   = -1;
        last_cpl_release[s][t] = -1;
      end
      for (int h = 0; h < 256; h++) handle_owner[s][h] = -1;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Core reset: drop the block's state, keep stale acknowledgements on request
  // ----------------------------------------------------------------------------
  function void core_reset(bit keep_stale);
    int keep_acks[4][$];
    for (int s = 0; s < 4; s++) keep_acks[s] = ack_pending[s];
    clear_egress();
    if (keep_stale) begin
      for (int s = 0; s < 4; s++) ack_pending[s] = keep_acks[s];
    end else begin
      sib_pending.delete();
    end
    forgive_ftags();
  endfunction

  function void forgive_ftags();
    foreach (ftag_expected[f]) begin
      if (ftag_forgiven.exists(f)) ftag_forgiven[f] += ftag_expected[f];
      else                         ftag_forgiven[f]  = ftag_expected[f];
    end
    ftag_expected.delete();
  endfunction

  // ----------------------------------------------------------------------------
  // Egress header presented (before the transfer): stability and read stop
  // ----------------------------------------------------------------------------
  function void header_seen(int t, bit valid, bit ready, logic [127:0] h, longint cyc);
    if (valid && hdr_waiting[t] && h !== hdr_previous[t]) begin
      m.fail($sformatf("egress %0d header changed while waiting for ready at cycle %0d", t, cyc));
    end
    // Past the registered pin's two cycles, only the read held in the skid
    // entry may still come out, once in each stop interval
    if (cyc >= 1 && !m.np_hist[cyc - 1][t]) late_reads[t] = 0;
    if (valid && !hdr_waiting[t] && h[127:125] == 3'd1 && cyc >= 3) begin
      if (m.np_hist[cyc - 1][t] && m.np_hist[cyc - 2][t] && m.np_hist[cyc - 3][t]) begin
        late_reads[t]++;
        if (late_reads[t] > 1) begin
          m.fail($sformatf("egress %0d presents memory read %0d at cycle %0d under segN_out_np_stop",
                           t, h[95:64], cyc));
        end
      end
    end
    hdr_waiting[t]  = valid && !ready;
    hdr_previous[t] = h;
  endfunction

  // ----------------------------------------------------------------------------
  // Egress header transfer
  // ----------------------------------------------------------------------------
  function automatic void header_taken(int t, logic [127:0] h, logic [11:0] tag, logic [11:0] ftag,
                                       bit ftag_valid, longint cyc);
    int         kind;
    int         id;
    weft_packet p;
    kind = h[127:125];
    if (kind == 2 && h[119:112] == 8'hFE) begin
      config_response(t, h, tag, ftag_valid, cyc);
      return;
    end
    if (kind == 0 || kind == 1)      id = h[95:64];
    else if (kind == 2 || kind == 3) id = h[63:32];
    else begin
      m.fail($sformatf("egress %0d header of kind %0d at cycle %0d", t, kind, cyc));
      return;
    end
    if (id < 0 || id >= m.pkts.size()) begin
      m.fail($sformatf("egress %0d header with unknown packet %0d at cycle %0d: %h", t, id, cyc, h));
      return;
    end
    p = m.pkts[id];
    if (p.accepted < 0 || p.kind != kind) begin
      m.fail($sformatf("egress %0d packet %0d (kind %0d) at cycle %0d was never accepted as kind %0d",
                       t, id, kind, cyc, p.kind));
      return;
    end
    if (p.lost || p.era != m.era) begin
      m.fail($sformatf("egress %0d delivers packet %0d at cycle %0d that a core reset should have removed", t, id, cyc));
      return;
    end
    if (p.delivered >= 0) begin
      m.fail($sformatf("egress %0d delivers packet %0d a second time at cycle %0d", t, id, cyc));
      return;
    end
    p.delivered = cyc;
    p.egress    = t;

    // Such a write is followed on as a write to the sibling, so that what
    // becomes of its tag is checked too. The first one fails at once and
    // the rest are counted at the end, to keep the order checks in view.
    if (kind == 0 && p.dropped) begin
      unrouted_left++;
      if (unrouted_left == 1) begin
        m.fail($sformatf("write %0d from the sibling, which no window takes, left egress %0d at cycle %0d", id, t, cyc));
      end
      p.tag        = tag;
      p.to_sibling = 1'b1;
      sib_pending.push_back(id);
      add_payload(t, id);
    end else if (kind == 0) begin
      if (h !== p.hdr) m.fail($sformatf("write %0d header altered at egress %0d: %h, sent %h", id, t, h, p.hdr));
      if (tag[11:10] != p.src[1:0]) m.fail($sformatf("write %0d tag %h names source %0d, sent from %0d", id, tag, tag[11:10], p.src));
      if (!m.route_allowed(p, t, tag[9:8])) begin
        m.fail($sformatf("write %0d from segment %0d reached egress %0d with index %0d, routed to egress %0d index %0d",
                         id, p.src, t, tag[9:8], p.route_egress[0], p.route_index[0]));
      end
      if (ftag_valid !== p.ftag_valid || (p.ftag_valid && ftag !== p.ftag)) begin
        m.fail($sformatf("write %0d foreign tag %0d/%h at egress, sent %0d/%h", id, ftag_valid, ftag, p.ftag_valid, p.ftag));
      end
      if (p.order <= last_mwr_order[p.src][t]) begin
        m.fail($sformatf("write %0d from segment %0d passed an earlier write at egress %0d", id, p.src, t));
      end
      last_mwr_order[p.src][t] = p.order;
      p.tag        = tag;
      p.epoch      = tag[7:1];
      p.to_sibling = (tag[9:8] == p.src[1:0]);
      m.check_generation(p);
      if (p.to_sibling) sib_pending.push_back(id);
      else              ack_pending[t].push_back(id);
      add_payload(t, id);
    end else if (kind == 1) begin
      if (h !== p.hdr) m.fail($sformatf("read %0d header altered at egress %0d: %h, sent %h", id, t, h, p.hdr));
      if (tag != 0 || ftag_valid) m.fail($sformatf("read %0d carries tag %h or a foreign tag", id, tag));
      if (!m.route_allowed(p, t, -1)) m.fail($sformatf("read %0d reached egress %0d, routed to %0d", id, t, p.route_egress[0]));
      while (first_open[p.src] < m.writes[p.src].size()) begin
        weft_packet w;
        w = m.pkts[m.writes[p.src][first_open[p.src]]];
        if (w.delivered < 0 && !w.lost) break;
        first_open[p.src]++;
      end
      for (int i = first_open[p.src]; i < p.order && i < m.writes[p.src].size(); i++) begin
        weft_packet w;
        w = m.pkts[m.writes[p.src][i]];
        if (w.delivered < 0 && !w.lost && w.route_count == 1 && w.route_egress[0] == t) begin
          m.fail($sformatf("read %0d from segment %0d passed write %0d at egress %0d (cycle %0d)", id, p.src, w.id, t, cyc));
          break;
        end
      end
    end else begin
      if (h[127:125] != kind[2:0] || h[124:120] != 5'd0 || h[119:96] !== p.hdr[119:96] ||
          h[95:32] !== p.hdr[95:32] || h[31:0] != 32'd0) begin
        m.fail($sformatf("completion %0d rebuilt wrongly at egress %0d: %h, sent %h", id, t, h, p.hdr));
      end
      if (tag != 0 || ftag_valid) m.fail($sformatf("completion %0d carries tag %h or a foreign tag", id, tag));
      if (!m.route_allowed(p, t, -1)) m.fail($sformatf("completion %0d reached egress %0d, routed to %0d", id, t, p.route_egress[0]));
      // A completion without data may leave before the bridge has taken
      // its handle, because the handle can wait behind a stalled cpl_rel
      // port. Data completions cannot, since their beats follow the handle.
      if (p.rel_valid < 0 || p.rel_valid > cyc) begin
        if (kind == 3) begin
          m.fail($sformatf("completion %0d (segment %0d, accepted cycle %0d) at egress %0d at cycle %0d before its handle %0d was presented on cpl_rel",
                           id, p.src, p.accepted, t, cyc, p.handle));
        end
      end else begin
        if (p.rel_valid < last_cpl_release[p.src][t]) begin
          m.fail($sformatf("completion %0d from segment %0d overtook a completion released earlier at egress %0d", id, p.src, t));
        end
        last_cpl_release[p.src][t] = p.rel_valid;
      end
      if (kind == 3) add_payload(t, id);
    end
  endfunction

  function void add_payload(int t, int id);
    exp_beats[t].push_back(id);
    while (early_beats[t].size() > 0 && exp_beats[t].size() > 0) begin
      logic [256:0] b;
      b = early_beats[t].pop_front();
      match_beat(t, b[255:0], b[256], -1);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Egress beats
  // ----------------------------------------------------------------------------
  function void beat_taken(int t, logic [255:0] data, bit last, longint cyc);
    if (exp_beats[t].size() == 0) begin
      if (early_beats[t].size() >= 16) begin
        m.fail($sformatf("egress %0d beat of packet %0d at cycle %0d with no header", t, data[255:224], cyc));
      end else begin
        early_beats[t].push_back({last, data});
      end
      return;
    end
    match_beat(t, data, last, cyc);
  endfunction

  function automatic void match_beat(int t, logic [255:0] data, bit last, longint cyc);
    int         id;
    weft_packet p;
    id = exp_beats[t][0];
    p  = m.pkts[id];
    if (data !== m.beat_data(id, p.beats_seen)) begin
      m.fail($sformatf("egress %0d beat at cycle %0d belongs to packet %0d beat %0d, expected packet %0d beat %0d",
                       t, cyc, data[255:224], data[223:208], id, p.beats_seen));
    end
    if (last !== (p.beats_seen == p.beats - 1)) begin
      m.fail($sformatf("egress %0d beat %0d of packet %0d has last %0d (packet of %0d beats)",
                       t, p.beats_seen, id, last, p.beats));
    end
    p.beats_seen++;
    if (last || p.beats_seen >= p.beats) void'(exp_beats[t].pop_front());
  endfunction

  // ----------------------------------------------------------------------------
  // Completion release port
  // ----------------------------------------------------------------------------
  function automatic void release_seen(int s, bit valid, bit ready, logic [7:0] handle, longint cyc);
    int         id;
    weft_packet p;
    if (!valid) begin
      if (rel_waiting[s]) m.fail($sformatf("segment %0d dropped cpl_rel_valid before ready at cycle %0d", s, cyc));
      rel_waiting[s] = 1'b0;
      return;
    end
    if (rel_waiting[s] && handle !== rel_handle[s]) begin
      m.fail($sformatf("segment %0d release handle changed while waiting at cycle %0d", s, cyc));
    end
    id = handle_owner[s][handle];
    if (id < 0) begin
      if (!rel_waiting[s]) m.fail($sformatf("segment %0d releases handle %0d at cycle %0d that no completion holds", s, handle, cyc));
    end else begin
      p = m.pkts[id];
      if (!rel_waiting[s]) begin
        if (p.accepted < 0) begin
          m.fail($sformatf("segment %0d releases completion %0d before it was accepted", s, id));
        end else if (p.rel_valid < 0) begin
          p.rel_valid = cyc;
          release_order(p);
        end
      end
      if (ready) begin
        p.rel_taken = cyc;
        handle_owner[s][handle] = -1;
        if (p.kind == 3) cpl_data[s].push_back(id);
      end
    end
    rel_waiting[s] = !ready;
    rel_handle[s]  = handle;
  endfunction

  function automatic void release_order(weft_packet p);
    while (first_waiting < m.completions.size() &&
           (m.pkts[m.completions[first_waiting]].rel_valid >= 0 || m.pkts[m.completions[first_waiting]].lost)) begin
      first_waiting++;
    end
    for (int i = first_waiting; i < m.completions.size(); i++) begin
      weft_packet o;
      o = m.pkts[m.completions[i]];
      if (o.accepted >= p.accepted) break;
      if (o.src == p.src && o.id != p.id && o.accepted < p.accepted && o.rel_valid < 0 && !o.lost) begin
        if (o.hdr[119:96] == p.hdr[119:96]) begin
          m.fail($sformatf("completion %0d released ahead of completion %0d with the same requester and tag",
                           p.id, o.id));
        end else if (o.route_count == 1 && p.route_count == 1 && o.route_egress[0] == p.route_egress[0]) begin
          m.fail($sformatf("completion %0d released ahead of older completion %0d for the same egress %0d",
                           p.id, o.id, p.route_egress[0]));
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Acknowledgements given by the bench
  // ----------------------------------------------------------------------------
  function void ack_given(int id, longint cyc, bit by_message);
    weft_packet p;
    p = m.pkts[id];
    if (p.era != m.era) return;
    p.acked          = cyc;
    p.ack_by_message = by_message;
    if (p.ftag_valid && !by_message) ftag_owed(p.ftag);
  endfunction

  function void ftag_owed(logic [11:0] f);
    if (ftag_expected.exists(int'(f))) ftag_expected[int'(f)]++;
    else                               ftag_expected[int'(f)] = 1;
  endfunction

  // Header accepted: a write from the sibling that no window takes owes its
  // foreign tag at once, and one that may go either way owes it if dropped
  function void header_accepted(weft_packet p);
    if (p.kind != 0 || !p.ftag_valid) return;
    if (p.dropped)       ftag_owed(p.ftag);
    if (p.drop_possible) drop_candidate[int'(p.ftag)] = p.id;
  endfunction

  // ----------------------------------------------------------------------------
  // Messages sent by the block
  // ----------------------------------------------------------------------------
  function void local_reset_ended();
    expect_link_reset = 1'b1;
    resets_ended++;
  endfunction

  function automatic void message_taken(logic [63:0] msg, longint cyc);
    int kind;
    kind = msg[63:62];
    messages_seen++;

    // this die's own link-reset message first, never a reply or a done
    if (expect_link_reset) begin
      first_message       = msg;
      first_message_cycle = cyc;
      if (kind != 1 || msg[48]) begin
        m.fail($sformatf("first message after a reset is %s, not this die's link-reset message (cycle %0d)",
                         message_name(msg), cyc));
      end
    end
    expect_link_reset = 1'b0;
    if (kind == 1 && !msg[48]) begin
      link_resets_seen++;
      if (link_resets_seen > resets_ended) begin
        m.fail($sformatf("link reset sent at cycle %0d without a local reset", cyc));
      end
      forgive_ftags();
    end else if (kind == 1) begin
      link_replies_seen++;
      if (link_replies_seen > link_resets_sent) begin
        m.fail($sformatf("link-reset reply sent at cycle %0d without a link reset from the sibling", cyc));
      end
    end else if (kind == 3) begin
      link_dones_seen++;
    end else if (kind == 0) begin
      if (msg[61:52] != 10'd0) m.fail($sformatf("message bits [61:52] not zero: %h", msg));
      for (int k = 0; k < 4; k++) begin
        if (msg[48 + k]) begin
          int f;
          f = msg[12 * k +: 12];
          if (drop_candidate.exists(f)) begin
            weft_packet p;
            p = m.pkts[drop_candidate[f]];
            drop_candidate.delete(f);
            if (p.delivered < 0 && p.era == m.era) begin
              p.dropped = 1'b1;
              continue;
            end
          end
          if (ftag_expected.exists(f) && ftag_expected[f] > 0) begin
            ftag_expected[f]--;
            if (ftag_expected[f] == 0) ftag_expected.delete(f);
          end else if (ftag_forgiven.exists(f) && ftag_forgiven[f] > 0) begin
            ftag_forgiven[f]--;
          end else begin
            m.fail($sformatf("message at cycle %0d acknowledges foreign tag %h that no acknowledgement carried", cyc, f));
          end
        end
      end
    end else begin
      m.fail($sformatf("message of reserved kind %0d sent at cycle %0d", kind, cyc));
    end
  endfunction

  function string message_name(logic [63:0] msg);
    case (msg[63:62])
      2'd0:    return "an acknowledgement message";
      2'd1:    return msg[48] ? "a link-reset reply" : "a link-reset message";
      2'd3:    return "a link-reset done";
      default: return "a message of reserved kind 2";
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Configuration responses
  // ----------------------------------------------------------------------------
  // A configuration request carries its sequence number in the low byte of
  // the requester ID and in the tag: the tag is the high byte XOR the low
  // byte times 0xB5. The first four requests of a run (low bytes 0 to 3,
  // tags 0x00, 0xB5, 0x6A, 0x1F) already set and clear each of the eight
  // tag bits, so an answer that loses or moves a tag bit names no request.
  function automatic logic [7:0] cfg_tag_mix(logic [7:0] low);
    return 8'(low * 8'hB5);
  endfunction

  function automatic void config_response(int t, logic [127:0] h, logic [11:0] tag, bit ftag_valid, longint cyc);
    int         seq;
    weft_packet p;
    seq = {h[103:96] ^ cfg_tag_mix(h[111:104]), h[111:104]};
    if (t != 0) m.fail($sformatf("configuration response at egress %0d", t));
    if (!cfg_by_seq.exists(seq)) begin
      m.fail($sformatf("configuration response for unknown request %0d at cycle %0d", seq, cyc));
      return;
    end
    p = m.pkts[cfg_by_seq[seq]];
    if (p.delivered >= 0) begin
      m.fail($sformatf("configuration request %0d answered twice", seq));
      return;
    end
    if (p.accepted < 0 || p.era != m.era) begin
      m.fail($sformatf("configuration request %0d answered but not accepted in this reset era", seq));
      return;
    end
    p.delivered         = cyc;
    p.cfg_answer        = h[31:0];
    p.cfg_answer_status = h[79:77];
    m.config_answered();
    if (h[119:104] != p.hdr[119:104] || h[103:96] != p.hdr[103:96] || h[95:80] != 16'd0) begin
      m.fail($sformatf("configuration response %0d has wrong requester, tag or completer: %h", seq, h));
    end
    if (tag != 0 || ftag_valid) m.fail($sformatf("configuration response %0d carries a tag", seq));
    if (h[79:77] != p.cfg_status[2:0]) begin
      m.fail($sformatf("configuration %s of index %h answered with status %0d, expected %0d",
                       p.cfg_write ? "write" : "read", p.cfg_index, h[79:77], p.cfg_status));
    end
    if (p.cfg_write) begin
      if (h[31:0] != 32'd0) m.fail($sformatf("configuration write %0d answered with data %h", seq, h[31:0]));
    end else if (p.cfg_checked) begin
      logic [31:0] mask;
      mask = m.index_valid(p.cfg_index) ? m.read_mask(p.cfg_index) : 32'hFFFF_FFFF;
      if ((h[31:0] & mask) != (p.cfg_expect & mask)) begin
        m.fail($sformatf("configuration read of index %h returned %h, expected %h", p.cfg_index, h[31:0], p.cfg_expect));
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // End of run: everything that went in came out
  // ----------------------------------------------------------------------------
  function void final_check();
    int missing;
    missing = 0;
    foreach (m.pkts[i]) begin
      weft_packet p;
      p = m.pkts[i];
      if (p.era == m.era && p.accepted >= 0 && !p.dropped && !p.lost) begin
        if (p.delivered < 0 || p.beats_seen < p.beats) begin
          missing++;
          if (missing <= 8) begin
            m.fail($sformatf("packet %0d (kind %0d, segment %0d, accepted cycle %0d) not delivered%s",
                             p.id, p.kind, p.src, p.accepted, (p.delivered >= 0) ? " in full" : ""));
          end
        end
      end
    end
    if (missing > 8) m.fail($sformatf("%0d packets not delivered in all", missing));
    if (unrouted_left > 1) m.fail($sformatf("%0d writes from the sibling that no window takes left an egress", unrouted_left));
    foreach (ftag_expected[f]) begin
      m.fail($sformatf("foreign tag %h owed to the sibling never returned in a message", f));
    end
    if (expect_link_reset) m.fail("no link reset message after the last reset");
    for (int t = 0; t < 4; t++) begin
      if (early_beats[t].size() > 0) m.fail($sformatf("egress %0d has %0d beats with no header", t, early_beats[t].size()));
    end
  endfunction

endclass
