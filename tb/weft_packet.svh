// ============================================================================
// weft_packet.svh : one bench transaction and its history
// ============================================================================

class weft_packet;

  // ----------------------------------------------------------------------------
  // Request
  // ----------------------------------------------------------------------------
  int           id;
  int           kind;
  int           src;
  logic [127:0] hdr;
  logic [11:0]  ftag;
  bit           ftag_valid;
  logic [7:0]   handle;
  int           beats;
  longint       not_before;
  int           era;

  // configuration access
  bit           cfg_write;
  int           cfg_index;
  logic [31:0]  cfg_data;
  int           cfg_seq;
  bit           cfg_checked;
  logic [31:0]  cfg_expect;
  int           cfg_status;
  logic [31:0]  cfg_answer;
  int           cfg_answer_status;

  // ----------------------------------------------------------------------------
  // Routing choices (two while a configuration write is in flight)
  // ----------------------------------------------------------------------------
  int           route_count;
  int           route_egress[2];
  int           route_index[2];

  // ----------------------------------------------------------------------------
  // History
  // ----------------------------------------------------------------------------
  longint       accepted;
  int           order;
  bit           dropped;
  bit           drop_possible;
  bit           lost;
  longint       delivered;
  int           egress;
  logic [11:0]  tag;
  int           epoch;
  bit           to_sibling;
  int           beats_seen;
  longint       acked;
  bit           ack_by_message;
  bit           hold_ack;
  longint       ack_at;
  longint       rel_valid;
  longint       rel_taken;
  bit           measure_crowded;

  function new();
    id             = -1;
    kind           = 0;
    src            = 0;
    hdr            = '0;
    ftag           = '0;
    ftag_valid     = 1'b0;
    handle         = '0;
    beats          = 0;
    not_before     = 0;
    era            = 0;
    cfg_write      = 1'b0;
    cfg_index      = 0;
    cfg_data       = '0;
    cfg_seq        = -1;
    cfg_checked    = 1'b1;
    cfg_expect     = '0;
    cfg_status     = 0;
    cfg_answer     = '0;
    cfg_answer_status = -1;
    route_count    = 0;
    route_egress   = '{-1, -1};
    route_index    = '{-1, -1};
    accepted       = -1;
    order          = -1;
    dropped        = 1'b0;
    drop_possible  = 1'b0;
    lost           = 1'b0;
    delivered      = -1;
    egress         = -1;
    tag            = '0;
    epoch          = -1;
    to_sibling     = 1'b0;
    beats_seen     = 0;
    acked          = -1;
    ack_by_message = 1'b0;
    hold_ack       = 1'b0;
    ack_at         = -1;
    rel_valid      = -1;
    rel_taken      = -1;
    measure_crowded = 1'b0;
  endfunction

  function bit is_completion();
    return (kind == 2) || (kind == 3);
  endfunction

endclass
