-- ============================================================================
-- messages.m : epoch ordering messages across segments and dies
-- ============================================================================
-- Two segments of this die and the sibling die. Each step is one message or
-- one atomic action of a unit. Left out: segments 2 and 3, the data path and
-- payload, memory reads, counter overflow and its forced close, the packing
-- of up to four tags in one die-to-die message, and the sibling die's own
-- trackers, which are reduced to one counter of its writes to this die and
-- its half of the link-reset handshake.

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  EPOCHS            : 4;
  SEGMENTS          : 2;
  WRITES            : 2;
  COMPLETIONS       : 1;

  -- Resets of either kind on either die, in any order. Two completions run
  -- without resets, and two resets without completions, to stay within five
  -- minutes.
  RESETS            : 1;
  COMPLETIONS_ARRIVE : true;
  CHANNEL_DEPTH     : 2;
  DIE_LINK          : 1;
  SIBLING           : 2;

  -- Sibling acknowledgements of writes tagged before a core reset of this
  -- die may still arrive after it.
  CORE_RESET_ACKS   : true;

  -- The segment bridges are reset with rst_core_n, so no segment-port
  -- acknowledgement of a write from before a core reset arrives after it.
  BRIDGES_RESET_WITH_CORE : true;

  -- Link-reset handshake: link-reset and link-reset-done messages, sibling
  -- writes held and received acknowledgements discarded until done.
  HANDSHAKE         : true;

  -- The hub drops every message in flight to a die while either reset of
  -- that die is asserted. This alone does not close three resets.
  HUB_DROPS_IN_RESET : false;

  -- A link-reset message or reply carries the sender's sequence value, a
  -- done echoes the value of the last one received, and a done with another
  -- value is ignored. The value counts modulo SEQUENCES, and no reset of
  -- either kind clears it.
  ECHO              : true;
  SEQUENCES         : 8;
  SEQUENCE_KEPT     : true;

  -- The sibling counters are cleared when the quiet state ends. Cleared at
  -- the flip instead, they lose the late increments of writes tagged before
  -- it, and those writes then fall outside the ordering guarantee.
  CLEAR_AT_QUIET_END : true;

  -- A die owes no done while a write from its sibling waits untaken at its
  -- die-link header port (review row E1).
  DONE_WAITS_FOR_PORT : true;

  -- A die sends no done while its own link-reset message or reply waits.
  DONE_WAITS_FOR_ANNOUNCE : true;

  -- No posted write for the sibling is tagged while the link is quiet,
  -- whichever port it enters by (review row E2).
  HOLD_SIBLING_WRITES : true;

  -- Writes from the sibling may miss every window of this die.
  DROP_SIBLING_WRITES : true;

  -- A write from the sibling that misses every window of this die is
  -- dropped with no tag and no count. Its foreign tag still goes back to
  -- the sibling like an acknowledgement's, and the done waits for it.
  DROP_RETURNS_TAG  : true;
  DONE_WAITS_FOR_DROP : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  epoch_t      : 0..EPOCHS-1;
  segment_t    : 0..SEGMENTS-1;
  node_t       : 0..SEGMENTS;
  target_t     : 0..1;
  write_id     : scalarset(WRITES);
  completion_id: scalarset(COMPLETIONS);
  count_t      : 0..WRITES;
  depth_t      : 0..CHANNEL_DEPTH;
  sequence_t   : 0..SEQUENCES-1;

  -- W_INSIDE: a write to the sibling that has not yet left the die-link egress
  -- W_AT_PORT: it has left and waits untaken at the sibling's die-link port
  -- W_DROPPED: a write from the sibling dropped, its foreign tag not yet sent
  write_phase  : enum { W_IDLE, W_AT_SIBLING, W_INCREMENT, W_INSIDE, W_AT_PORT,
                        W_DELIVERED, W_ACKED, W_DROPPED, W_DONE, W_LOST };

  write_t: record
    phase        : write_phase;
    ingress      : segment_t;
    dest         : node_t;
    from_sibling : boolean;
    epoch        : epoch_t;
    generation   : boolean;
    foreign_gen  : boolean;
    excused      : boolean;
    stale        : boolean;
    sibling_stale: boolean;
  end;

  completion_phase : enum { C_IDLE, C_HELD, C_RELEASED, C_LOST };

  completion_t: record
    phase    : completion_phase;
    segment  : segment_t;
    vector   : array [segment_t] of epoch_t;
    eligible : boolean;
    before   : array [write_id] of boolean;
  end;

  message_kind : enum { M_ACK, M_LINK_RESET, M_LINK_REPLY, M_LINK_DONE };

  -- announced link reset still to be sent
  announce_t   : enum { A_NONE, A_RESET, A_REPLY };

  -- acknowledgement of this die's tag, sibling to here. stale is a check
  -- field: the write's count was cleared after it was tagged.
  rx_message: record
    kind       : message_kind;
    segment    : segment_t;
    epoch      : epoch_t;
    generation : boolean;
    stale      : boolean;
    sequence   : sequence_t;
  end;

  -- acknowledgement of the sibling's tag, here to sibling
  tx_message: record
    kind       : message_kind;
    generation : boolean;
    stale      : boolean;
    sequence   : sequence_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  writes       : array [write_id] of write_t;
  completions  : array [completion_id] of completion_t;

  current      : array [segment_t] of epoch_t;
  oldest       : array [segment_t] of epoch_t;
  holds_writes : array [segment_t] of boolean;
  close_pending: array [segment_t] of boolean;
  counts       : array [segment_t] of array [epoch_t] of array [target_t] of count_t;
  generation   : boolean;

  broadcast_oldest  : array [segment_t] of epoch_t;
  broadcast_current : array [segment_t] of epoch_t;

  rx_queue     : array [0..CHANNEL_DEPTH-1] of rx_message;
  rx_fill      : depth_t;
  tx_queue     : array [0..CHANNEL_DEPTH-1] of tx_message;
  tx_fill      : depth_t;
  announce     : announce_t;
  quiet        : boolean;
  done_owed    : boolean;
  sequence     : sequence_t;
  done_echo    : sequence_t;
  reset_unsent : boolean;

  sibling_gen       : boolean;
  sibling_count     : count_t;
  sibling_announce  : announce_t;
  sibling_quiet     : boolean;
  sibling_done_owed : boolean;
  sibling_sequence  : sequence_t;
  sibling_done_echo : sequence_t;
  sibling_reset_unsent : boolean;

  resets_left  : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_epoch(e: epoch_t): epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function previous_epoch(e: epoch_t): epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

-- closed range from oldest-open to current
function pending(v: epoch_t; old: epoch_t; cur: epoch_t): boolean;
begin
  return (v + EPOCHS - old) % EPOCHS <= (cur + EPOCHS - old) % EPOCHS;
end;

function target_of(w: write_t): target_t;
begin
  if w.dest = SIBLING then
    return 1;
  else
    return 0;
  endif;
end;

function increments_in_flight(s: segment_t; e: epoch_t): boolean;
begin
  for w: write_id do
    if writes[w].phase = W_INCREMENT & writes[w].ingress = s & writes[w].epoch = e then
      return true;
    endif;
  endfor;
  return false;
end;

function epoch_zero(s: segment_t; e: epoch_t): boolean;
begin
  return counts[s][e][0] = 0 & counts[s][e][1] = 0 & !increments_in_flight(s, e);
end;

-- wrap rule: never advance onto an epoch still referred to
function may_advance(s: segment_t): boolean;
var n: epoch_t;
begin
  n := next_epoch(current[s]);
  if n = oldest[s] then
    return false;
  endif;
  for c: completion_id do
    if completions[c].phase = C_HELD & completions[c].vector[s] = n then
      return false;
    endif;
  endfor;
  return true;
end;

function acknowledged(w: write_t): boolean;
begin
  return w.phase = W_ACKED | w.phase = W_DONE | w.phase = W_LOST | w.excused;
end;


-- writes to the sibling that have not left the die-link egress
function sibling_writes_inside(): boolean;
begin
  for w: write_id do
    if (writes[w].phase = W_INCREMENT | writes[w].phase = W_INSIDE)
       & writes[w].dest = SIBLING then
      return true;
    endif;
  endfor;
  return false;
end;

-- writes from the sibling taken on this die whose foreign tag is not yet sent
function foreign_writes_open(): boolean;
begin
  for w: write_id do
    switch writes[w].phase
    case W_INCREMENT, W_DELIVERED, W_ACKED:
      if writes[w].from_sibling then
        return true;
      endif;
    case W_DROPPED:
      if DONE_WAITS_FOR_DROP then
        return true;
      endif;
    else
    endswitch;
  endfor;
  return false;
end;

-- writes from this die held at the sibling and not yet acknowledged there
function writes_at_sibling_open(): boolean;
begin
  for w: write_id do
    if writes[w].phase = W_DELIVERED & writes[w].dest = SIBLING then
      return true;
    endif;
  endfor;
  return false;
end;

-- writes from this die waiting untaken at the sibling's die-link port
function writes_at_sibling_port(): boolean;
begin
  for w: write_id do
    if writes[w].phase = W_AT_PORT then
      return true;
    endif;
  endfor;
  return false;
end;

-- sibling writes still between the sibling's egress and this die's port
function writes_from_sibling_in_flight(): boolean;
begin
  for w: write_id do
    if writes[w].phase = W_AT_SIBLING then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_write(w: write_id; phase: write_phase);
begin
  writes[w].phase := phase;
  undefine writes[w].ingress;
  undefine writes[w].dest;
  undefine writes[w].from_sibling;
  undefine writes[w].epoch;
  undefine writes[w].generation;
  undefine writes[w].foreign_gen;
  undefine writes[w].excused;
  undefine writes[w].stale;
  undefine writes[w].sibling_stale;
end;

procedure clear_completion(c: completion_id; phase: completion_phase);
begin
  completions[c].phase := phase;
  undefine completions[c].segment;
  undefine completions[c].vector;
  undefine completions[c].eligible;
  undefine completions[c].before;
end;

procedure push_tx(m: tx_message);
begin
  assert tx_fill < CHANNEL_DEPTH "tx queue overflow";
  assert !reset_unsent | m.kind = M_LINK_RESET "message ahead of the link-reset message after a reset";
  if m.kind = M_LINK_RESET then
    reset_unsent := false;
  endif;
  tx_queue[tx_fill] := m;
  tx_fill := tx_fill + 1;
end;

procedure push_rx(m: rx_message);
begin
  assert rx_fill < CHANNEL_DEPTH "rx queue overflow";
  assert !sibling_reset_unsent | m.kind = M_LINK_RESET "sibling message ahead of its link-reset message after a reset";
  if m.kind = M_LINK_RESET then
    sibling_reset_unsent := false;
  endif;
  rx_queue[rx_fill] := m;
  rx_fill := rx_fill + 1;
end;

procedure pop_tx();
begin
  for i: 1..CHANNEL_DEPTH-1 do
    tx_queue[i-1] := tx_queue[i];
  endfor;
  undefine tx_queue[CHANNEL_DEPTH-1];
  tx_fill := tx_fill - 1;
end;

procedure pop_rx();
begin
  for i: 1..CHANNEL_DEPTH-1 do
    rx_queue[i-1] := rx_queue[i];
  endfor;
  undefine rx_queue[CHANNEL_DEPTH-1];
  rx_fill := rx_fill - 1;
end;

procedure clear_rx();
begin
  undefine rx_queue;
  rx_fill := 0;
end;

procedure clear_tx();
begin
  undefine tx_queue;
  tx_fill := 0;
end;

-- tracker decrement for one acknowledgement
procedure decrement(s: segment_t; e: epoch_t; t: target_t);
begin
  assert counts[s][e][t] > 0 "acknowledgement with no matching count";
  counts[s][e][t] := counts[s][e][t] - 1;
end;

-- Every acknowledgement of a write to the sibling that is still on its way
-- becomes stale: the write's count is gone.
procedure mark_own_stale();
begin
  for w: write_id do
    if writes[w].phase != W_IDLE & writes[w].phase != W_AT_SIBLING
       & writes[w].phase != W_DROPPED
       & writes[w].phase != W_DONE & writes[w].phase != W_LOST
       & writes[w].dest = SIBLING then
      writes[w].stale := true;
    endif;
  endfor;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < rx_fill then
      if rx_queue[i].kind = M_ACK then
        rx_queue[i].stale := true;
      endif;
    endif;
  endfor;
end;

-- the same for the sibling's writes to this die
procedure mark_sibling_stale();
begin
  for w: write_id do
    if writes[w].phase = W_AT_SIBLING then
      writes[w].sibling_stale := true;
    elsif writes[w].phase != W_IDLE & writes[w].phase != W_DONE & writes[w].phase != W_LOST then
      if writes[w].from_sibling then
        writes[w].sibling_stale := true;
      endif;
    endif;
  endfor;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < tx_fill then
      if tx_queue[i].kind = M_ACK then
        tx_queue[i].stale := true;
      endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Link reset of this die
-- ----------------------------------------------------------------------------

procedure clear_sibling_counters();
begin
  for s: segment_t do
    for e: epoch_t do
      counts[s][e][1] := 0;
    endfor;
  endfor;
  mark_own_stale();
end;

-- Every open epoch that holds writes is closed and the generation flips.
-- The sibling counters keep their writes until the quiet state ends.
procedure link_reset();
begin
  for s: segment_t do
    if holds_writes[s] & may_advance(s) then
      current[s] := next_epoch(current[s]);
      holds_writes[s] := false;
      close_pending[s] := false;
    elsif holds_writes[s] then
      close_pending[s] := true;
    endif;
  endfor;

  if !CLEAR_AT_QUIET_END | !HANDSHAKE then
    for w: write_id do
      if writes[w].phase != W_IDLE & writes[w].phase != W_AT_SIBLING
         & writes[w].phase != W_DROPPED
         & writes[w].phase != W_DONE & writes[w].phase != W_LOST then
        if writes[w].dest = SIBLING & writes[w].generation = generation then
          writes[w].excused := true;
        endif;
      endif;
    endfor;
    clear_sibling_counters();
  endif;

  mark_own_stale();
  generation := !generation;
  if HANDSHAKE then
    quiet := true;
  endif;
end;

procedure end_quiet();
begin
  quiet := false;
  if CLEAR_AT_QUIET_END then
    clear_sibling_counters();
  endif;
end;

-- the sibling's link reset, reduced to its count of writes to this die
procedure sibling_link_reset();
begin
  mark_sibling_stale();
  sibling_gen := !sibling_gen;
  if !CLEAR_AT_QUIET_END | !HANDSHAKE then
    sibling_count := 0;
  endif;
  if HANDSHAKE then
    sibling_quiet := true;
  endif;
end;

procedure sibling_end_quiet();
begin
  sibling_quiet := false;
  if CLEAR_AT_QUIET_END then
    mark_sibling_stale();
    sibling_count := 0;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for w: write_id do
    clear_write(w, W_IDLE);
  endfor;
  for c: completion_id do
    clear_completion(c, C_IDLE);
  endfor;
  for s: segment_t do
    current[s] := 0;
    oldest[s] := 0;
    holds_writes[s] := false;
    close_pending[s] := false;
    broadcast_oldest[s] := 0;
    broadcast_current[s] := 0;
    for e: epoch_t do
      for t: target_t do
        counts[s][e][t] := 0;
      endfor;
    endfor;
  endfor;
  generation := false;
  clear_rx();
  clear_tx();
  announce := A_NONE;
  quiet := false;
  done_owed := false;
  sequence := 0;
  undefine done_echo;
  reset_unsent := false;
  sibling_gen := false;
  sibling_count := 0;
  sibling_announce := A_NONE;
  sibling_quiet := false;
  sibling_done_owed := false;
  sibling_sequence := 0;
  undefine sibling_done_echo;
  sibling_reset_unsent := false;
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Posted writes
-- ----------------------------------------------------------------------------

-- While the die is quiet every header port is closed but the die-link
-- segment's. The die-link segment's own devices write to the sibling too.
ruleset w: write_id; s: segment_t; d: node_t do
  rule "tag own write"
    writes[w].phase = W_IDLE & d != s
    & (!quiet | s = DIE_LINK)
    & (HOLD_SIBLING_WRITES & d = SIBLING -> !quiet)
  ==>
  begin
    writes[w].phase := W_INCREMENT;
    writes[w].ingress := s;
    writes[w].dest := d;
    writes[w].from_sibling := false;
    writes[w].epoch := current[s];
    writes[w].generation := generation;
    writes[w].excused := false;
    writes[w].stale := false;
    holds_writes[s] := true;
  end;
end;

ruleset w: write_id do
  rule "sibling sends write"
    writes[w].phase = W_IDLE & !sibling_quiet
  ==>
  begin
    writes[w].phase := W_AT_SIBLING;
    writes[w].foreign_gen := sibling_gen;
    writes[w].sibling_stale := false;
    sibling_count := sibling_count + 1;
  end;
end;

-- The quiet state holds none of the sibling's writes.
ruleset w: write_id do
  rule "tag sibling write"
    writes[w].phase = W_AT_SIBLING
  ==>
  begin
    writes[w].phase := W_INCREMENT;
    writes[w].ingress := DIE_LINK;
    writes[w].dest := 0;
    writes[w].from_sibling := true;
    writes[w].epoch := current[DIE_LINK];
    writes[w].generation := generation;
    writes[w].excused := false;
    writes[w].stale := false;
    holds_writes[DIE_LINK] := true;
  end;

  -- Any write from the sibling may miss every window. The port's header
  -- still marks the open epoch as holding writes, so a later completion
  -- can close it with no count.
  rule "drop sibling write"
    DROP_SIBLING_WRITES & writes[w].phase = W_AT_SIBLING
  ==>
  begin
    writes[w].phase := W_DROPPED;
    writes[w].from_sibling := true;
    holds_writes[DIE_LINK] := true;
    if !DROP_RETURNS_TAG then
      clear_write(w, W_DONE);
    endif;
  end;

  -- The tag goes out like a segment-port acknowledgement's, and is lost
  -- like one until the link-reset message is queued.
  rule "dropped write's tag returned"
    writes[w].phase = W_DROPPED
    & (announce = A_RESET | tx_fill < CHANNEL_DEPTH)
  ==>
  var m: tx_message;
  begin
    if announce != A_RESET then
      m.kind := M_ACK;
      m.generation := writes[w].foreign_gen;
      m.stale := writes[w].sibling_stale;
      push_tx(m);
    endif;
    clear_write(w, W_DONE);
  end;
end;

ruleset w: write_id do
  -- The increment reaches the tracker before the write can leave its
  -- egress. A write between segments is delivered in the same step.
  rule "increment arrives"
    writes[w].phase = W_INCREMENT
  ==>
  var s: segment_t; e: epoch_t; t: target_t;
  begin
    s := writes[w].ingress;
    e := writes[w].epoch;
    t := target_of(writes[w]);
    assert counts[s][e][t] < WRITES "counter overflow";
    counts[s][e][t] := counts[s][e][t] + 1;
    if t = 1 then
      writes[w].phase := W_INSIDE;
    else
      writes[w].phase := W_DELIVERED;
    endif;
  end;

  -- The adapter delivers the write at the sibling's die-link port ahead of
  -- any message that this die sends later. The sibling's port may take it
  -- at any later time.
  rule "write leaves for the sibling"
    writes[w].phase = W_INSIDE
  ==>
  begin
    writes[w].phase := W_AT_PORT;
  end;

  rule "sibling port takes write"
    writes[w].phase = W_AT_PORT
  ==>
  begin
    writes[w].phase := W_DELIVERED;
  end;

  rule "bridge acknowledges"
    writes[w].phase = W_DELIVERED & writes[w].dest != SIBLING
  ==>
  begin
    writes[w].phase := W_ACKED;
  end;

  -- Acknowledgements are dropped while a link reset of the die's own waits to
  -- be announced, because the die that receives it no longer counts them.
  rule "sibling acknowledges"
    writes[w].phase = W_DELIVERED & writes[w].dest = SIBLING
    & (sibling_announce = A_RESET | rx_fill < CHANNEL_DEPTH)
  ==>
  var m: rx_message;
  begin
    if sibling_announce != A_RESET then
      m.kind := M_ACK;
      m.segment := writes[w].ingress;
      m.epoch := writes[w].epoch;
      m.generation := writes[w].generation;
      m.stale := writes[w].stale;
      push_rx(m);
    endif;
    writes[w].phase := W_DONE;
  end;

  -- Segment-port acknowledgements carry no generation check, because a link
  -- reset never clears the count of a write between segments of this die.
  rule "segment port acknowledgement"
    writes[w].phase = W_ACKED
    & (!writes[w].from_sibling | announce = A_RESET | tx_fill < CHANNEL_DEPTH)
  ==>
  var m: tx_message;
  begin
    assert !writes[w].stale "stale segment-port acknowledgement counted";
    decrement(writes[w].ingress, writes[w].epoch, target_of(writes[w]));
    if writes[w].from_sibling & announce != A_RESET then
      m.kind := M_ACK;
      m.generation := writes[w].foreign_gen;
      m.stale := writes[w].sibling_stale;
      push_tx(m);
    endif;
    writes[w].phase := W_DONE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Message port of this die
-- ----------------------------------------------------------------------------

rule "receive from sibling"
  rx_fill > 0
==>
var m: rx_message;
begin
  m := rx_queue[0];
  pop_rx();
  switch m.kind
  case M_ACK:
    if m.generation = generation & !quiet then
      assert !m.stale "stale acknowledgement counted";
      decrement(m.segment, m.epoch, 1);
    endif;
  case M_LINK_RESET:
    link_reset();
    if HANDSHAKE then
      done_owed := true;
      if ECHO then
        done_echo := m.sequence;
      endif;
      if announce != A_RESET then
        announce := A_REPLY;
      endif;
    endif;
  case M_LINK_REPLY:
    assert HANDSHAKE "link-reset reply without handshake";
    done_owed := true;
    if ECHO then
      done_echo := m.sequence;
    endif;
  case M_LINK_DONE:
    assert HANDSHAKE "link-reset done without handshake";
    if quiet & announce = A_NONE & (ECHO -> m.sequence = sequence) then
      end_quiet();
    endif;
  else
    error "unexpected message from sibling";
  endswitch;
end;

-- Sent only once every write to the sibling tagged before the link reset has
-- left the die-link egress, so that the sibling's done covers it.
rule "send link reset"
  announce != A_NONE & tx_fill < CHANNEL_DEPTH
  & (HANDSHAKE -> !sibling_writes_inside())
==>
var m: tx_message;
begin
  if announce = A_RESET then
    m.kind := M_LINK_RESET;
  else
    m.kind := M_LINK_REPLY;
  endif;
  undefine m.generation;
  undefine m.stale;
  if ECHO then
    sequence := (sequence + 1) % SEQUENCES;
    m.sequence := sequence;
  endif;
  push_tx(m);
  announce := A_NONE;
end;

rule "send link-reset done"
  done_owed & (DONE_WAITS_FOR_ANNOUNCE -> announce = A_NONE)
  & !foreign_writes_open() & tx_fill < CHANNEL_DEPTH
  & (DONE_WAITS_FOR_PORT -> !writes_from_sibling_in_flight())
==>
var m: tx_message;
begin
  m.kind := M_LINK_DONE;
  undefine m.generation;
  undefine m.stale;
  if ECHO then
    m.sequence := done_echo;
  endif;
  push_tx(m);
  done_owed := false;
  undefine done_echo;
end;

-- ----------------------------------------------------------------------------
-- Message port of the sibling
-- ----------------------------------------------------------------------------

-- a link-reset message is never answered with another link-reset message
rule "sibling receives"
  tx_fill > 0
==>
var m: tx_message;
begin
  m := tx_queue[0];
  pop_tx();
  switch m.kind
  case M_ACK:
    if m.generation = sibling_gen & !sibling_quiet then
      assert !m.stale "sibling counts a stale acknowledgement";
      assert sibling_count > 0 "sibling acknowledgement with no matching count";
      sibling_count := sibling_count - 1;
    endif;
  case M_LINK_RESET:
    sibling_link_reset();
    if HANDSHAKE then
      sibling_done_owed := true;
      if ECHO then
        sibling_done_echo := m.sequence;
      endif;
      if sibling_announce != A_RESET then
        sibling_announce := A_REPLY;
      endif;
    endif;
  case M_LINK_REPLY:
    sibling_done_owed := true;
    if ECHO then
      sibling_done_echo := m.sequence;
    endif;
  case M_LINK_DONE:
    if sibling_quiet & sibling_announce = A_NONE & (ECHO -> m.sequence = sibling_sequence) then
      sibling_end_quiet();
    endif;
  else
    error "unexpected message at sibling";
  endswitch;
end;

-- The sibling's writes to this die have left its egress when they are sent,
-- so its link-reset message may pass those still waiting at this die's port.
rule "sibling sends link reset"
  sibling_announce != A_NONE & rx_fill < CHANNEL_DEPTH
==>
var m: rx_message;
begin
  if sibling_announce = A_RESET then
    m.kind := M_LINK_RESET;
  else
    m.kind := M_LINK_REPLY;
  endif;
  undefine m.segment;
  undefine m.epoch;
  undefine m.generation;
  undefine m.stale;
  if ECHO then
    sibling_sequence := (sibling_sequence + 1) % SEQUENCES;
    m.sequence := sibling_sequence;
  endif;
  push_rx(m);
  sibling_announce := A_NONE;
end;

rule "sibling sends link-reset done"
  sibling_done_owed & (DONE_WAITS_FOR_ANNOUNCE -> sibling_announce = A_NONE)
  & !writes_at_sibling_open() & rx_fill < CHANNEL_DEPTH
  & (DONE_WAITS_FOR_PORT -> !writes_at_sibling_port())
==>
var m: rx_message;
begin
  m.kind := M_LINK_DONE;
  undefine m.segment;
  undefine m.epoch;
  undefine m.generation;
  undefine m.stale;
  if ECHO then
    m.sequence := sibling_done_echo;
  endif;
  push_rx(m);
  sibling_done_owed := false;
  undefine sibling_done_echo;
end;

-- ----------------------------------------------------------------------------
-- Completions
-- ----------------------------------------------------------------------------

ruleset c: completion_id; s: segment_t do
  rule "completion takes vector"
    COMPLETIONS_ARRIVE & completions[c].phase = C_IDLE & (!quiet | s = DIE_LINK)
  ==>
  begin
    completions[c].phase := C_HELD;
    completions[c].segment := s;
    completions[c].eligible := false;
    for t: segment_t do
      if holds_writes[t] then
        completions[c].vector[t] := current[t];
        close_pending[t] := true;
      else
        completions[c].vector[t] := previous_epoch(current[t]);
      endif;
    endfor;
    for w: write_id do
      completions[c].before[w] := writes[w].phase = W_INCREMENT
                                | writes[w].phase = W_INSIDE
                                | writes[w].phase = W_AT_PORT
                                | writes[w].phase = W_DELIVERED
                                | writes[w].phase = W_ACKED;
    endfor;
  end;
end;

ruleset c: completion_id do
  rule "release"
    completions[c].phase = C_HELD & completions[c].eligible
    & forall t: segment_t do
        !pending(completions[c].vector[t], broadcast_oldest[t], broadcast_current[t])
      endforall
  ==>
  begin
    completions[c].phase := C_RELEASED;
  end;
end;

-- ----------------------------------------------------------------------------
-- Epochs
-- ----------------------------------------------------------------------------

ruleset s: segment_t do
  rule "close accepted"
    close_pending[s] & may_advance(s)
  ==>
  begin
    current[s] := next_epoch(current[s]);
    holds_writes[s] := false;
    close_pending[s] := false;
  end;

  rule "retire"
    oldest[s] != current[s] & epoch_zero(s, oldest[s])
  ==>
  begin
    oldest[s] := next_epoch(oldest[s]);
  end;
end;

-- An entry compares only against pointers sampled after its snapshot.
rule "broadcast"
  exists t: segment_t do
    broadcast_oldest[t] != oldest[t] | broadcast_current[t] != current[t]
  endexists
  | exists c: completion_id do
      completions[c].phase = C_HELD & !completions[c].eligible
    endexists
==>
begin
  for t: segment_t do
    broadcast_oldest[t] := oldest[t];
    broadcast_current[t] := current[t];
  endfor;
  for c: completion_id do
    if completions[c].phase = C_HELD then
      completions[c].eligible := true;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Resets of this die
-- ----------------------------------------------------------------------------

-- Acknowledgements already past this die's FIFO halves survive, and carry the
-- old generation. A reply or done still owed is dropped, because the
-- link-reset message supersedes it.
rule "clk_d2d reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_tx();
  if HUB_DROPS_IN_RESET then
    mark_own_stale();
    clear_rx();
  endif;
  link_reset();
  announce := A_RESET;
  done_owed := false;
  undefine done_echo;
  reset_unsent := true;
end;

rule "clk_core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  for w: write_id do
    switch writes[w].phase
    case W_INCREMENT, W_INSIDE, W_DROPPED:
      clear_write(w, W_LOST);
    case W_ACKED:
      if BRIDGES_RESET_WITH_CORE | writes[w].from_sibling then
        clear_write(w, W_LOST);
      else
        writes[w].excused := true;
        writes[w].stale := true;
      endif;
    case W_AT_PORT:
      if CORE_RESET_ACKS then
        writes[w].excused := true;
        writes[w].stale := true;
      else
        clear_write(w, W_LOST);
      endif;
    case W_DELIVERED:
      if writes[w].dest = SIBLING & CORE_RESET_ACKS then
        writes[w].excused := true;
        writes[w].stale := true;
      elsif writes[w].from_sibling then
        clear_write(w, W_LOST);
      elsif writes[w].dest != SIBLING & !BRIDGES_RESET_WITH_CORE then
        writes[w].excused := true;
        writes[w].stale := true;
      else
        clear_write(w, W_LOST);
      endif;
    else
    endswitch;
  endfor;

  for c: completion_id do
    if completions[c].phase = C_HELD then
      clear_completion(c, C_LOST);
    endif;
  endfor;

  for s: segment_t do
    current[s] := 0;
    oldest[s] := 0;
    holds_writes[s] := false;
    close_pending[s] := false;
    broadcast_oldest[s] := 0;
    broadcast_current[s] := 0;
    for e: epoch_t do
      for t: target_t do
        counts[s][e][t] := 0;
      endfor;
    endfor;
  endfor;
  generation := false;

  clear_tx();
  if CORE_RESET_ACKS then
    mark_own_stale();
  endif;
  if HUB_DROPS_IN_RESET | !CORE_RESET_ACKS then
    clear_rx();
  endif;
  announce := A_RESET;
  done_owed := false;
  undefine done_echo;
  reset_unsent := true;
  if !SEQUENCE_KEPT then
    sequence := 0;
  endif;
  if HANDSHAKE then
    quiet := true;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Resets of the sibling
-- ----------------------------------------------------------------------------

-- A core reset of the sibling loses this die's writes held there, since its
-- bridges are reset with it. Messages beyond its FIFO halves survive.
rule "sibling core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for w: write_id do
    if (writes[w].phase = W_DELIVERED | writes[w].phase = W_AT_PORT)
       & writes[w].dest = SIBLING then
      writes[w].phase := W_LOST;
      writes[w].excused := true;
    endif;
  endfor;
  sibling_link_reset();
  if HUB_DROPS_IN_RESET then
    clear_tx();
  endif;
  sibling_gen := false;
  sibling_count := 0;
  sibling_done_owed := false;
  undefine sibling_done_echo;
  sibling_reset_unsent := true;
  if !SEQUENCE_KEPT then
    sibling_sequence := 0;
  endif;
  sibling_announce := A_RESET;
end;

-- A clk_d2d reset of the sibling loses the messages on their way to this
-- die, and keeps this die's writes.
rule "sibling clk_d2d reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < rx_fill then
      if rx_queue[i].kind = M_ACK then
        rx_queue[i].stale := true;
      endif;
    endif;
  endfor;
  clear_rx();
  sibling_link_reset();
  if HUB_DROPS_IN_RESET then
    clear_tx();
  endif;
  sibling_announce := A_RESET;
  sibling_done_owed := false;
  undefine sibling_done_echo;
  sibling_reset_unsent := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "order"
  forall c: completion_id do
    completions[c].phase = C_RELEASED ->
      forall w: write_id do
        completions[c].before[w] -> acknowledged(writes[w])
      endforall
  endforall;

liveness "completions released"
  forall c: completion_id do
    completions[c].phase != C_HELD
  endforall;

liveness "counts drain"
  forall s: segment_t do
    forall e: epoch_t do
      counts[s][e][0] = 0 & counts[s][e][1] = 0
    endforall
    & oldest[s] = current[s]
  endforall
  & sibling_count = 0 & rx_fill = 0 & tx_fill = 0
  & !quiet & !sibling_quiet;
