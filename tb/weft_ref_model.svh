// ============================================================================
// weft_ref_model.svh : transaction model of routing, epochs and ordering
// ============================================================================

class weft_ref_model;

  localparam longint NEVER         = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int     RELEASE_BOUND = 8;
  localparam int     MESSAGE_EXTRA = 8;
  localparam int     ISOLATION     = 8;
  localparam int     ENTRY_TIME    = 8;
  localparam int     CLOSE_SKEW    = 4;
  localparam int     COUNT_LIMIT   = 65535;

  // ----------------------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------------------
  int errors;
  int latency_checked;
  int latency_waived;
  int latency_worst;
  int order_checked;

  // watched completions, delay or -1
  int     bound_watch[int];
  longint bound_start[int];

  function void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL: %s", text);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------
  logic [1:0]  die_link;
  logic [5:0]  stop_level;
  logic [31:0] mem_base[4];
  logic [31:0] mem_limit[4];
  logic [15:0] bus_range[4];

  bit          cfg_pending;
  logic [1:0]  old_die_link;
  logic [31:0] old_mem_base[4];
  logic [31:0] old_mem_limit[4];
  logic [15:0] old_bus_range[4];

  int          exp_dropped;
  int          exp_stale;
  int          exp_underflow;
  bit          errors_uncertain;

  // ----------------------------------------------------------------------------
  // Transactions of the current reset era
  // ----------------------------------------------------------------------------
  weft_packet  pkts[$];
  int          era;
  int          writes[4][$];
  int          completions[$];
  int          mwr_count[4];
  longint      link_start[$];
  longint      link_end[$];
  int          gen_base;
  int          cfg_seq_next;

  // per-cycle stall history: [3:0] cpl_rel_ready low, [7:4] out_hdr_ready low,
  // [11:8] in_hdr_ready low
  shortint unsigned stall_hist[$];
  byte unsigned np_hist[$];

  function new();
    errors          = 0;
    latency_checked = 0;
    latency_waived  = 0;
    latency_worst   = 0;
    order_checked   = 0;
    era             = 0;
    cfg_seq_next    = 0;
    reset_registers();
    new_era();
  endfunction

  function void reset_registers();
    die_link    = 2'd0;
    stop_level  = 6'h3C;
    for (int t = 0; t < 4; t++) begin
      mem_base[t]  = 32'hFFFF_FFFF;
      mem_limit[t] = 32'h0000_0000;
      bus_range[t] = 16'h00FF;
    end
    cfg_pending      = 1'b0;
    exp_dropped      = 0;
    exp_stale        = 0;
    exp_underflow    = 0;
    errors_uncertain = 1'b0;
  endfunction

  function void new_era();
    for (int s = 0; s < 4; s++) begin
      writes[s].delete();
      mwr_count[s] = 0;
    end
    completions.delete();
    link_start.delete();
    link_end.delete();
    gen_base = -1;
  endfunction

  // ----------------------------------------------------------------------------
  // Routing
  // ----------------------------------------------------------------------------
  function automatic void route_with(bit use_old, int s, int kind, logic [127:0] h,
                                     output int egress, output int index);
    logic [31:0] a;
    logic [7:0]  bus;
    logic [31:0] base;
    logic [31:0] limit;
    logic [15:0] range;
    a      = h[51:20];
    bus    = h[119:112];
    egress = -1;
    index  = -1;
    for (int t = 0; t < 4; t++) begin
      if (t != s && egress < 0) begin
        if (kind <= 1) begin
          base  = use_old ? old_mem_base[t]  : mem_base[t];
          limit = use_old ? old_mem_limit[t] : mem_limit[t];
          if (a >= base && a <= limit) begin
            egress = t;
            index  = t;
          end
        end else begin
          range = use_old ? old_bus_range[t] : bus_range[t];
          if (bus >= range[7:0] && bus <= range[15:8]) begin
            egress = t;
            index  = t;
          end
        end
      end
    end
    if (egress < 0) begin
      egress = use_old ? int'(old_die_link) : int'(die_link);
      index  = s;
    end
  endfunction

  function automatic void add_route(weft_packet p, int egress, int index);
    for (int i = 0; i < p.route_count; i++) begin
      if (p.route_egress[i] == egress && p.route_index[i] == index) return;
    end
    p.route_egress[p.route_count] = egress;
    p.route_index[p.route_count]  = index;
    p.route_count++;
  endfunction

  function automatic bit route_allowed(weft_packet p, int egress, int index);
    for (int i = 0; i < p.route_count; i++) begin
      if (p.route_egress[i] == egress && (index < 0 || p.route_index[i] == index)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------
  function automatic bit index_valid(int idx);
    return (idx <= 2) || (idx >= 'h10 && idx <= 'h24);
  endfunction

  function automatic logic [31:0] read_mask(int idx);
    if (idx == 1)                    return 32'h0000_0003;
    if (idx == 2)                    return 32'h0000_003F;
    if (idx >= 'h18 && idx <= 'h1B)  return 32'h0000_FFFF;
    if (idx >= 'h20 && idx <= 'h23)  return 32'h017F_7F7F;
    if (idx == 'h24)                 return 32'h00FF_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] read_value(int idx);
    if (idx == 0)                    return 32'h5752_0001;
    if (idx == 1)                    return {30'd0, die_link};
    if (idx == 2)                    return {26'd0, stop_level};
    if (idx >= 'h10 && idx <= 'h17)  return idx[0] ? mem_limit[(idx - 'h10) / 2] : mem_base[(idx - 'h10) / 2];
    if (idx >= 'h18 && idx <= 'h1B)  return {16'd0, bus_range[idx - 'h18]};
    return 32'h0;
  endfunction

  function automatic void save_old();
    old_die_link = die_link;
    for (int t = 0; t < 4; t++) begin
      old_mem_base[t]  = mem_base[t];
      old_mem_limit[t] = mem_limit[t];
      old_bus_range[t] = bus_range[t];
    end
  endfunction

  // each ERRORS count stops at 0xFF
  function automatic logic [7:0] saturated(int count);
    return (count > 255) ? 8'hFF : 8'(count);
  endfunction

  function automatic void config_access(weft_packet p);
    int idx;
    idx          = p.cfg_index;
    p.cfg_status = index_valid(idx) ? 0 : 1;
    p.cfg_expect = 32'h0;
    p.cfg_checked = 1'b1;
    if (p.cfg_write) begin
      save_old();
      cfg_pending = 1'b1;
      if (idx == 1)                         die_link = p.cfg_data[1:0];
      if (idx == 2)                         stop_level = p.cfg_data[5:0];
      if (idx >= 'h10 && idx <= 'h17) begin
        if (idx[0]) mem_limit[(idx - 'h10) / 2] = p.cfg_data;
        else        mem_base[(idx - 'h10) / 2]  = p.cfg_data;
      end
      if (idx >= 'h18 && idx <= 'h1B)       bus_range[idx - 'h18] = p.cfg_data[15:0];
    end else if (idx >= 'h20 && idx <= 'h23) begin
      p.cfg_checked = 1'b0;
    end else if (idx == 'h24) begin
      p.cfg_expect  = {8'd0, saturated(exp_underflow), saturated(exp_stale), saturated(exp_dropped)};
      p.cfg_checked = !errors_uncertain;
      exp_dropped      = 0;
      exp_stale        = 0;
      exp_underflow    = 0;
      errors_uncertain = 1'b0;
    end else begin
      p.cfg_expect = read_value(idx);
    end
  endfunction

  function void config_answered();
    cfg_pending = 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Header accepted at an ingress
  // ----------------------------------------------------------------------------
  // A write from the sibling that finds no window is dropped, and its
  // foreign tag goes back as if it had been acknowledged. One accepted while
  // a configuration write is in flight may go either way, and it is known
  // as dropped once its foreign tag comes back before any delivery.
  function automatic void accept(weft_packet p, longint cyc);
    int egress;
    int index;
    int misses;
    p.accepted = cyc;
    p.era      = era;
    if (p.kind <= 3) begin
      misses = 0;
      route_with(1'b0, p.src, p.kind, p.hdr, egress, index);
      if (p.kind == 0 && p.ftag_valid && index == p.src) misses++;
      else                                               add_route(p, egress, index);
      if (cfg_pending) begin
        route_with(1'b1, p.src, p.kind, p.hdr, egress, index);
        if (p.kind == 0 && p.ftag_valid && index == p.src) misses++;
        else                                               add_route(p, egress, index);
      end
      if (misses > 0 && p.route_count == 0) begin
        p.dropped = 1'b1;
        exp_dropped++;
        return;
      end
      if (misses > 0) begin
        p.drop_possible  = 1'b1;
        errors_uncertain = 1'b1;
      end
      if (p.kind == 0) begin
        p.order = mwr_count[p.src];
        mwr_count[p.src]++;
        writes[p.src].push_back(p.id);
      end
      if (p.kind == 1) begin
        p.order = mwr_count[p.src];
      end
      if (p.is_completion()) begin
        completions.push_back(p.id);
      end
    end else if (p.kind == 4 && p.src == 0) begin
      config_access(p);
    end else begin
      p.dropped = 1'b1;
      exp_dropped++;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Link events and generation
  // ----------------------------------------------------------------------------
  function void link_event(longint first, longint last);
    link_start.push_back(first);
    link_end.push_back(last);
  endfunction

  function automatic bit near_link_event(longint first, longint last);
    for (int i = 0; i < link_start.size(); i++) begin
      if (link_start[i] <= last && link_end[i] >= first) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int links_before(longint cyc);
    int n;
    n = 0;
    for (int i = 0; i < link_start.size(); i++) begin
      if (link_start[i] < cyc) n++;
    end
    return n;
  endfunction

  function automatic void check_generation(weft_packet p);
    int n;
    int g;
    if (near_link_event(p.accepted - 24, p.accepted + 24)) return;
    n = links_before(p.accepted);
    g = p.tag[0];
    if (gen_base < 0) begin
      gen_base = g ^ (n & 1);
    end else if (g != (gen_base ^ (n & 1))) begin
      fail($sformatf("write %0d from segment %0d carries generation %0d, expected %0d",
                     p.id, p.src, g, gen_base ^ (n & 1)));
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Core reset: everything inside the block is lost
  // ----------------------------------------------------------------------------
  function void core_reset(longint cyc);
    foreach (pkts[i]) begin
      if (pkts[i].era == era && pkts[i].accepted >= 0) begin
        if (pkts[i].kind == 0 && pkts[i].acked < 0)                     pkts[i].lost = 1'b1;
        if (pkts[i].kind != 0 && pkts[i].delivered < 0)                 pkts[i].lost = 1'b1;
        if (pkts[i].kind == 3 && pkts[i].beats_seen < pkts[i].beats)    pkts[i].lost = 1'b1;
        if (pkts[i].kind == 0 && pkts[i].beats_seen < pkts[i].beats)    pkts[i].lost = 1'b1;
      end
    end
    evaluate(1'b0);
    era++;
    new_era();
    reset_registers();
  endfunction

  // ----------------------------------------------------------------------------
  // Ordering, release bound and epoch rules over the current era
  // ----------------------------------------------------------------------------
  function automatic int count_before(int t, longint cyc);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = writes[t].size();
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (pkts[writes[t][mid]].accepted < cyc) lo = mid + 1;
      else                                     hi = mid;
    end
    return lo;
  endfunction

  function automatic longint required_ack(weft_packet p);
    if (p.lost || p.dropped) return -1;
    if (p.acked >= 0) return p.acked;
    return NEVER;
  endfunction

  function automatic int completions_before(longint cyc);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = completions.size();
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (pkts[completions[mid]].accepted < cyc) lo = mid + 1;
      else                                      hi = mid;
    end
    return lo;
  endfunction

  function automatic int closers_before(longint cyc);
    return completions_before(cyc + 1) + links_before(cyc + 1);
  endfunction

  function automatic void evaluate(bit end_of_test);
    longint unwrapped[4][$];
    longint prefix[4][$];
    int     witness[4][$];
    longint due[4][$];
    int     due_witness[4][$];

    // unwrapped epochs, counter limit and close causes per segment
    for (int s = 0; s < 4; s++) begin
      int     previous;
      longint u;
      longint steps;
      int     overflow_closes;
      int     per_index[4];
      longint best;
      int     best_id;
      longint best_due;
      int     best_due_id;
      previous        = -1;
      u               = 0;
      steps           = 0;
      overflow_closes = 0;
      per_index       = '{0, 0, 0, 0};
      best            = -1;
      best_id         = -1;
      best_due        = -1;
      best_due_id     = -1;
      foreach (writes[s][i]) begin
        weft_packet p;
        longint     need;
        p = pkts[writes[s][i]];
        if (p.epoch >= 0) begin
          if (previous < 0) begin
            u = p.epoch;
          end else begin
            int step;
            step = (p.epoch - previous + 128) % 128;
            if (step >= 64) begin
              fail($sformatf("segment %0d epoch went back from %0d to %0d at write %0d",
                             s, previous, p.epoch, p.id));
            end else if (step > 0) begin
              steps += step;
              // a close forced near the counter limit may leave room for
              // increments still in flight
              if (per_index[0] >= COUNT_LIMIT - 64 || per_index[1] >= COUNT_LIMIT - 64 ||
                  per_index[2] >= COUNT_LIMIT - 64 || per_index[3] >= COUNT_LIMIT - 64) begin
                if (per_index[0] < COUNT_LIMIT && per_index[1] < COUNT_LIMIT &&
                    per_index[2] < COUNT_LIMIT && per_index[3] < COUNT_LIMIT) overflow_closes++;
              end
              per_index = '{0, 0, 0, 0};
              // a completion taken a few cycles after the write may still
              // have been snapshotted ahead of it
              if (steps > closers_before(p.accepted + CLOSE_SKEW) + overflow_closes) begin
                fail($sformatf("segment %0d epoch advanced to %0d at write %0d (cycle %0d) without a completion, counter limit or link reset",
                               s, p.epoch, p.id, p.accepted));
                steps = closers_before(p.accepted + CLOSE_SKEW) + overflow_closes;
              end
            end
            u += step;
          end
          previous = p.epoch;
          if (p.tag[9:8] < 4) begin
            per_index[p.tag[9:8]]++;
            if (per_index[p.tag[9:8]] > COUNT_LIMIT) begin
              fail($sformatf("segment %0d epoch %0d holds more than %0d writes for index %0d", s, p.epoch,
                             COUNT_LIMIT, p.tag[9:8]));
            end
            if (per_index[p.tag[9:8]] == COUNT_LIMIT) overflow_closes++;
          end
        end
        unwrapped[s].push_back(u);
        need = required_ack(p);
        if (need > best) begin
          best    = need;
          best_id = p.id;
        end
        prefix[s].push_back(best);
        witness[s].push_back(best_id);

        // the release bound of an acknowledgement by message starts once it
        // has crossed the FIFO, so it may end after that of a later one
        if (need >= 0 && need != NEVER && p.ack_by_message) need += MESSAGE_EXTRA;
        if (need > best_due) begin
          best_due    = need;
          best_due_id = p.id;
        end
        due[s].push_back(best_due);
        due_witness[s].push_back(best_due_id);
      end
    end

    // every completion of the era
    foreach (completions[ci]) begin
      weft_packet c;
      longint     observed;
      longint     last_ack;
      int         last_id;
      longint     last_due;
      int         last_due_id;
      int         open_id;
      longint     epoch_of[4];
      int         earlier[4];
      c = pkts[completions[ci]];
      if (c.dropped) continue;
      observed = -1;
      if (c.rel_valid >= 0)                                        observed = c.rel_valid;
      if (c.delivered >= 0 && (observed < 0 || c.delivered < observed)) observed = c.delivered;
      last_ack    = -1;
      last_id     = -1;
      last_due    = -1;
      last_due_id = -1;
      open_id     = -1;
      for (int t = 0; t < 4; t++) begin
        int k;
        earlier[t]   = count_before(t, c.accepted);
        epoch_of[t] = -1;
        if (earlier[t] > 0) begin
          epoch_of[t] = unwrapped[t][earlier[t] - 1];
          k = earlier[t] - 1;
          while (k + 1 < writes[t].size() && unwrapped[t][k + 1] <= epoch_of[t]) k++;
          if (prefix[t][k] == NEVER) begin
            open_id = witness[t][k];
          end else if (prefix[t][k] > last_ack) begin
            last_ack = prefix[t][k];
            last_id  = witness[t][k];
          end
        end

        // a write tagged at the completion's own edge is waited for too
        // (rule R1), so the release bound counts its acknowledgement
        begin
          int     same;
          int     j;
          longint waited;
          same = count_before(t, c.accepted + 1);
          if (same > 0) begin
            waited = unwrapped[t][same - 1];
            if (epoch_of[t] > waited) waited = epoch_of[t];
            j = same - 1;
            while (j + 1 < writes[t].size() && unwrapped[t][j + 1] <= waited) j++;
            if (due[t][j] != NEVER && due[t][j] > last_due) begin
              last_due    = due[t][j];
              last_due_id = due_witness[t][j];
            end
          end
        end
      end

      if (observed < 0) begin
        if (end_of_test && open_id < 0 && !c.lost) begin
          fail($sformatf("completion %0d (segment %0d, accepted cycle %0d) never released, last write it waits for (%0d) acknowledged at cycle %0d",
                         c.id, c.src, c.accepted, last_id, last_ack));
        end
        continue;
      end

      order_checked++;
      if (open_id >= 0) begin
        fail($sformatf("completion %0d (segment %0d, accepted cycle %0d) released at cycle %0d ahead of write %0d (segment %0d, accepted cycle %0d), never acknowledged",
                       c.id, c.src, c.accepted, observed, open_id, pkts[open_id].src, pkts[open_id].accepted));
        continue;
      end
      if (last_ack >= 0 && observed <= last_ack) begin
        fail($sformatf("completion %0d (segment %0d, accepted cycle %0d) released at cycle %0d, not after write %0d acknowledged at cycle %0d",
                       c.id, c.src, c.accepted, observed, last_id, last_ack));
        continue;
      end

      // the epoch in force before the completion was closed by its release
      for (int t = 0; t < 4; t++) begin
        if (earlier[t] > 0) begin
          int j;
          j = count_before(t, observed + 1);
          if (j < writes[t].size() && pkts[writes[t][j]].epoch >= 0 && unwrapped[t][j] <= epoch_of[t]) begin
            fail($sformatf("write %0d at segment %0d accepted cycle %0d after completion %0d was released still uses its epoch %0d",
                           writes[t][j], t, pkts[writes[t][j]].accepted, c.id, pkts[writes[t][j]].epoch));
          end
        end
      end

      if (c.rel_valid >= 0 && last_ack >= 0) begin
        if (!check_latency(ci, c, last_due, last_due_id)) begin
          for (int t = 0; t < 4; t++) begin
            int k;
            k = count_before(t, c.accepted);
            while (k < writes[t].size() && unwrapped[t][k] <= epoch_of[t]) k++;
            if (k < writes[t].size()) begin
              $display("bench: segment %0d waited up to epoch %0d, next write %0d accepted cycle %0d epoch %0d acknowledged cycle %0d",
                       t, epoch_of[t], writes[t][k], pkts[writes[t][k]].accepted, pkts[writes[t][k]].epoch,
                       pkts[writes[t][k]].acked);
            end
          end
        end
      end
    end
  endfunction

  // Release bound: the first cycle with segN_cpl_rel_valid high for the
  // completion's handle comes at most RELEASE_BOUND cycles after the cycle in
  // which the last acknowledgement that it waited for was taken at a segment
  // port (ack_valid and ack_ready high). The clock starts later when the
  // completion cannot yet wait in its window: ENTRY_TIME cycles after its
  // header was taken, the transfer of the segment's previous release, or
  // the egress transfer of its previous completion. The entry time grows by
  // every cycle in it with the ingress header ready low. Completions
  // accepted within ISOLATION cycles of another, near a link event, or with
  // cpl_rel_ready or the egress header ready low in the interval are not
  // measured, because their snapshot or their path is not determined from
  // the ports. The clock of an acknowledgement that arrived in a die-to-die
  // message starts MESSAGE_EXTRA cycles after the message was taken, for the
  // clock crossing, so the start is the latest of those of every
  // acknowledgement that the completion waited for.
  function automatic bit check_latency(int index, weft_packet c, longint last_ack, int last_id);
    longint start;
    longint entry;
    int     egress;
    int     bound;
    int     first;
    int     last;
    if (!c.measure_crowded && ((index > 0 && pkts[completions[index - 1]].accepted >= c.accepted - ISOLATION) ||
        (index + 1 < completions.size() && pkts[completions[index + 1]].accepted <= c.accepted + ISOLATION))) begin
      return waive(c, "another completion was accepted within 8 cycles of it");
    end
    if (near_link_event(c.accepted - 16, c.rel_valid)) begin
      return waive(c, "a link event lies near it");
    end
    entry = c.accepted + ENTRY_TIME;
    for (longint k = c.accepted; k < entry && k < stall_hist.size(); k++) begin
      if (k >= 0 && stall_hist[k][8 + c.src]) entry++;
    end
    start = last_ack;
    if (entry > start) start = entry;
    first = (index > 256) ? index - 256 : 0;
    last  = (index + 256 < completions.size()) ? index + 256 : completions.size() - 1;
    for (int i = first; i <= last; i++) begin
      weft_packet o;
      o = pkts[completions[i]];
      if (o.src == c.src && o.id != c.id) begin
        if (o.rel_taken >= 0 && o.rel_taken < c.rel_valid && o.rel_taken > start) start = o.rel_taken;
        if (o.delivered >= 0 && o.delivered < c.rel_valid && o.rel_valid < c.rel_valid && o.delivered > start) start = o.delivered;
      end
    end
    egress = (c.egress >= 0) ? c.egress : c.route_egress[0];
    for (longint k = start; k <= c.rel_valid; k++) begin
      if (k >= 0 && k < stall_hist.size()) begin
        if (stall_hist[k][c.src] || (egress >= 0 && stall_hist[k][4 + egress])) begin
          return waive(c, $sformatf("its release port or egress stalled at cycle %0d", k));
        end
      end
    end
    bound = RELEASE_BOUND;
    latency_checked++;
    if (bound_watch.exists(c.id)) begin
      bound_watch[c.id] = int'(c.rel_valid - start);
      bound_start[c.id] = start;
    end
    if (c.rel_valid - start > latency_worst && !pkts[last_id].ack_by_message) begin
      latency_worst = int'(c.rel_valid - start);
      $display("bench: release of completion %0d (segment %0d) %0d cycles after cycle %0d, the acknowledgement of write %0d",
               c.id, c.src, latency_worst, start, last_id);
    end
    if (c.rel_valid - start > bound) begin
      fail($sformatf("completion %0d (segment %0d, accepted cycle %0d) released at cycle %0d, %0d cycles after cycle %0d (acknowledgement of write %0d at cycle %0d%s, bound %0d)",
                     c.id, c.src, c.accepted, c.rel_valid, c.rel_valid - start, start, last_id, pkts[last_id].acked,
                     pkts[last_id].ack_by_message ? " by message" : "", bound));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit waive(weft_packet c, string reason);
    latency_waived++;
    if (bound_watch.exists(c.id)) begin
      fail($sformatf("completion %0d (segment %0d) needs its release bound measured, but %s", c.id, c.src, reason));
    end
    return 1'b1;
  endfunction

  // watched completions report
  function void report_watched();
    int measured;
    int worst;
    int worst_id;
    if (bound_watch.size() == 0) return;
    measured = 0;
    worst    = -1;
    worst_id = -1;
    foreach (bound_watch[id]) begin
      if (bound_watch[id] < 0) begin
        fail($sformatf("completion %0d (segment %0d, accepted cycle %0d) needs its release bound measured, but it was not",
                       id, pkts[id].src, pkts[id].accepted));
      end else begin
        measured++;
        $display("bench: watched completion %0d (segment %0d) released at cycle %0d, %0d cycles after cycle %0d",
                 id, pkts[id].src, pkts[id].rel_valid, bound_watch[id], bound_start[id]);
        if (bound_watch[id] > worst) begin
          worst    = bound_watch[id];
          worst_id = id;
        end
      end
    end
    $display("bench: release bound measured on %0d of %0d watched completions, worst %0d cycles (completion %0d), bound %0d",
             measured, bound_watch.size(), worst, worst_id, RELEASE_BOUND);
  endfunction

  // ----------------------------------------------------------------------------
  // Payload pattern, unique per packet and beat
  // ----------------------------------------------------------------------------
  function automatic logic [255:0] beat_data(int id, int index);
    logic [255:0] d;
    logic [31:0]  w;
    w = 32'(id) * 32'h9E37_79B9 + 32'(index) * 32'h85EB_CA6B;
    d = '0;
    for (int k = 0; k < 8; k++) begin
      w = w ^ (w << 13);
      w = w ^ (w >> 17);
      w = w ^ (w << 5);
      d[32 * k +: 32] = w;
    end
    d[255:224] = 32'(id);
    d[223:208] = 16'(index);
    return d;
  endfunction

  // ----------------------------------------------------------------------------
  // Die-to-die message format
  // ----------------------------------------------------------------------------
  function automatic logic [63:0] message(int kind, logic [3:0] mask, logic [11:0] slot[4]);
    logic [63:0] m;
    m         = '0;
    m[63:62]  = kind[1:0];
    m[51:48]  = mask;
    for (int k = 0; k < 4; k++) begin
      m[12 * k +: 12] = slot[k];
    end
    return m;
  endfunction

endclass
