// ============================================================================
// weft_stimulus.svh : bridge request queues and packet construction
// ============================================================================

class weft_stimulus;

  weft_ref_model   m;
  weft_scoreboard  sb;
  longint unsigned rng_state;
  int              stream[4][$];
  int              mwr_beats[4][$];
  int              next_handle[4];
  int              next_ftag;

  function new(weft_ref_model model, weft_scoreboard board, int seed);
    m         = model;
    sb        = board;
    reseed(seed);
    next_ftag = 0;
    for (int s = 0; s < 4; s++) next_handle[s] = 0;
  endfunction

  // ----------------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------------
  function void reseed(int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (rng_state == 0) rng_state = 1;
  endfunction

  function int rnd(int n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    if (n <= 1) return 0;
    return int'((rng_state >> 11) % longint'(n));
  endfunction

  function bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  // ----------------------------------------------------------------------------
  // Packet construction
  // ----------------------------------------------------------------------------
  function weft_packet make(int kind, int s);
    weft_packet p;
    p        = new();
    p.id     = m.pkts.size();
    p.kind   = kind;
    p.src    = s;
    p.era    = m.era;
    m.pkts.push_back(p);
    return p;
  endfunction

  // address[51:20] inside segment t's window, or outside every window (t < 0)
  function logic [31:0] window_address(int t);
    logic [31:0] span;
    if (t < 0) return 32'h8000_0000 + 32'(rnd(4096));
    span = m.mem_limit[t] - m.mem_base[t];
    if (m.mem_limit[t] < m.mem_base[t]) return 32'h8000_0000 + 32'(rnd(4096));
    if (span > 32'd255) span = 32'd255;
    return m.mem_base[t] + 32'(rnd(int'(span) + 1));
  endfunction

  function logic [7:0] bus_number(int t);
    logic [7:0] base;
    logic [7:0] limit;
    if (t < 0) return 8'hF0 + 8'(rnd(14));
    base  = m.bus_range[t][7:0];
    limit = m.bus_range[t][15:8];
    if (limit < base) return 8'hF0 + 8'(rnd(14));
    return base + 8'(rnd(int'(limit - base) + 1));
  endfunction

  function logic [127:0] random_header();
    logic [127:0] h;
    for (int k = 0; k < 4; k++) h[32 * k +: 32] = 32'(rnd(32'h7FFF_FFFF)) ^ (32'(rnd(2)) << 31);
    return h;
  endfunction

  function int send_write(int s, int t, int beats = 1, bit foreign = 1'b0, bit hold = 1'b0);
    weft_packet p;
    p                = make(0, s);
    p.hdr            = random_header();
    p.hdr[127:125]   = 3'd0;
    p.hdr[95:64]     = p.id;
    p.hdr[51:20]     = window_address(t);
    p.beats          = beats;
    p.hold_ack       = hold;
    if (foreign) begin
      p.ftag_valid = 1'b1;
      p.ftag       = 12'(next_ftag);
      next_ftag    = (next_ftag + 1) % 4096;
    end
    stream[s].push_back(p.id);
    mwr_beats[s].push_back(p.id);
    return p.id;
  endfunction

  function int send_read(int s, int t);
    weft_packet p;
    p              = make(1, s);
    p.hdr          = random_header();
    p.hdr[127:125] = 3'd1;
    p.hdr[95:64]   = p.id;
    p.hdr[51:20]   = window_address(t);
    stream[s].push_back(p.id);
    return p.id;
  endfunction

  function int free_handle(int s);
    for (int k = 0; k < 256; k++) begin
      int h;
      h = (next_handle[s] + k) % 256;
      if (sb.handle_owner[s][h] < 0) begin
        next_handle[s] = (h + 1) % 256;
        return h;
      end
    end
    return -1;
  endfunction

  // completion for a requester behind segment t (t < 0: the sibling die)
  function int send_cpl(int s, int t, int beats = 0, int rid_tag = -1);
    weft_packet p;
    int         h;
    h = free_handle(s);
    if (h < 0) begin
      m.fail($sformatf("bench ran out of completion handles at segment %0d", s));
      return -1;
    end
    p              = make(beats > 0 ? 3 : 2, s);
    p.hdr          = random_header();
    p.hdr[127:125] = (beats > 0) ? 3'd3 : 3'd2;
    p.hdr[119:112] = bus_number(t);
    if (rid_tag >= 0) begin
      p.hdr[119:96] = 24'(rid_tag);
    end
    p.hdr[63:32]   = p.id;
    p.beats        = beats;
    p.handle       = 8'(h);
    sb.handle_owner[s][h] = p.id;
    stream[s].push_back(p.id);
    return p.id;
  endfunction

  function int send_dropped(int s, int kind);
    weft_packet p;
    p              = make(kind, s);
    p.hdr          = random_header();
    p.hdr[127:125] = 3'(kind);
    stream[s].push_back(p.id);
    return p.id;
  endfunction

  function int send_cfg(bit write, int index, logic [31:0] data);
    weft_packet p;
    int         seq;
    seq            = m.cfg_seq_next;
    m.cfg_seq_next = (m.cfg_seq_next + 1) % 65536;
    p              = make(4, 0);
    p.hdr          = random_header();
    p.hdr[127:125] = 3'd4;
    p.hdr[124]     = write;
    p.hdr[119:104] = {8'hFE, 8'(seq)};
    p.hdr[103:96]  = 8'(seq >> 8) ^ sb.cfg_tag_mix(8'(seq));
    p.hdr[73:64]   = 10'(index);
    p.hdr[31:0]    = data;
    p.cfg_write    = write;
    p.cfg_index    = index;
    p.cfg_data     = data;
    p.cfg_seq      = seq;
    sb.cfg_by_seq[seq] = p.id;
    stream[0].push_back(p.id);
    return p.id;
  endfunction

  function int other_segment(int s);
    int t;
    t = rnd(3);
    return (t >= s) ? t + 1 : t;
  endfunction

endclass
