-- ============================================================================
-- messages.m : epoch ordering messages across segments and dies
-- ============================================================================
-- Two segments of this die and the sibling die. Each step is one message or
-- one atomic action of a unit. Left out: segments 2 and 3, the data path and
-- payload, memory reads, counter overflow and its forced close, the packing
-- of up to four tags in one die-to-die message, and the sibling die's own
-- trackers, which are reduced to one counter of its writes to this die.

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  EPOCHS            : 4;
  SEGMENTS          : 2;
  WRITES            : 2;
  COMPLETIONS       : 2;

  -- A second link reset before the acknowledgements from before the first
  -- have arrived is outside the guarantee, so one reset is taken per run.
  RESETS            : 1;
  CHANNEL_DEPTH     : 2;
  DIE_LINK          : 1;
  SIBLING           : 2;

  -- Acknowledgements of writes tagged before a core reset may still arrive
  -- after it. The specification leaves this open, so it stays off by default.
  CORE_RESET_ACKS   : false;

  -- An increment to the sibling that still carries the generation before a
  -- link reset is dropped, because the reset already cleared its count.
  DROP_STALE_INCREMENTS : true;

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

  write_phase  : enum { W_IDLE, W_AT_SIBLING, W_INCREMENT, W_DELIVERED,
                        W_ACKED, W_DONE, W_LOST };

  write_t: record
    phase        : write_phase;
    ingress      : segment_t;
    dest         : node_t;
    from_sibling : boolean;
    epoch        : epoch_t;
    generation   : boolean;
    foreign_gen  : boolean;
    excused      : boolean;
  end;

  completion_phase : enum { C_IDLE, C_HELD, C_RELEASED, C_LOST };

  completion_t: record
    phase    : completion_phase;
    segment  : segment_t;
    vector   : array [segment_t] of epoch_t;
    eligible : boolean;
    before   : array [write_id] of boolean;
  end;

  message_kind : enum { M_ACK, M_LINK_RESET };

  -- acknowledgement of this die's tag, sibling to here
  rx_message: record
    kind       : message_kind;
    segment    : segment_t;
    epoch      : epoch_t;
    generation : boolean;
  end;

  -- acknowledgement of the sibling's tag, here to sibling
  tx_message: record
    kind       : message_kind;
    generation : boolean;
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
  link_reset_to_send : boolean;

  sibling_gen       : boolean;
  sibling_count     : count_t;
  sibling_reset_to_send : boolean;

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
  tx_queue[tx_fill] := m;
  tx_fill := tx_fill + 1;
end;

procedure push_rx(m: rx_message);
begin
  assert rx_fill < CHANNEL_DEPTH "rx queue overflow";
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
  if counts[s][e][t] = 0 then
    assert CORE_RESET_ACKS "acknowledgement with no matching count";
  else
    counts[s][e][t] := counts[s][e][t] - 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Link reset of this die
-- ----------------------------------------------------------------------------

-- Every open epoch that holds writes is closed, the generation flips, and the
-- sibling counter of every closed epoch is cleared. Writes to the sibling of
-- the old generation fall outside the ordering guarantee from here on.
procedure link_reset();
begin
  for s: segment_t do
    if holds_writes[s] then
      assert may_advance(s) "link reset closes onto a referred epoch";
      current[s] := next_epoch(current[s]);
      holds_writes[s] := false;
      close_pending[s] := false;
    endif;
    for e: epoch_t do
      if e != current[s] then
        counts[s][e][1] := 0;
      endif;
    endfor;
  endfor;

  for w: write_id do
    if writes[w].phase != W_IDLE & writes[w].phase != W_AT_SIBLING
       & writes[w].phase != W_DONE & writes[w].phase != W_LOST then
      if writes[w].dest = SIBLING & writes[w].generation = generation then
        writes[w].excused := true;
      endif;
    endif;
  endfor;

  generation := !generation;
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
  link_reset_to_send := false;
  sibling_gen := false;
  sibling_count := 0;
  sibling_reset_to_send := false;
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Posted writes
-- ----------------------------------------------------------------------------

ruleset w: write_id; s: segment_t; d: node_t do
  rule "tag own write"
    writes[w].phase = W_IDLE & d != s
  ==>
  begin
    writes[w].phase := W_INCREMENT;
    writes[w].ingress := s;
    writes[w].dest := d;
    writes[w].from_sibling := false;
    writes[w].epoch := current[s];
    writes[w].generation := generation;
    writes[w].excused := false;
    holds_writes[s] := true;
  end;
end;

ruleset w: write_id do
  rule "sibling sends write"
    writes[w].phase = W_IDLE
  ==>
  begin
    writes[w].phase := W_AT_SIBLING;
    writes[w].foreign_gen := sibling_gen;
    sibling_count := sibling_count + 1;
  end;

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
    holds_writes[DIE_LINK] := true;
  end;

  -- The increment reaches the tracker before the write can leave its
  -- egress, so the write is delivered in the same step.
  rule "increment arrives"
    writes[w].phase = W_INCREMENT
  ==>
  var s: segment_t; e: epoch_t; t: target_t;
  begin
    s := writes[w].ingress;
    e := writes[w].epoch;
    t := target_of(writes[w]);
    if !(DROP_STALE_INCREMENTS & t = 1 & writes[w].generation != generation) then
      assert counts[s][e][t] < WRITES "counter overflow";
      counts[s][e][t] := counts[s][e][t] + 1;
    endif;
    writes[w].phase := W_DELIVERED;
  end;

  rule "bridge acknowledges"
    writes[w].phase = W_DELIVERED & writes[w].dest != SIBLING
  ==>
  begin
    writes[w].phase := W_ACKED;
  end;

  rule "sibling acknowledges"
    writes[w].phase = W_DELIVERED & writes[w].dest = SIBLING
    & !sibling_reset_to_send & rx_fill < CHANNEL_DEPTH
  ==>
  var m: rx_message;
  begin
    m.kind := M_ACK;
    m.segment := writes[w].ingress;
    m.epoch := writes[w].epoch;
    m.generation := writes[w].generation;
    push_rx(m);
    writes[w].phase := W_DONE;
  end;

  -- Segment-port acknowledgements carry no generation check, because a link
  -- reset never clears the count of a write between segments of this die.
  rule "segment port acknowledgement"
    writes[w].phase = W_ACKED
    & (!writes[w].from_sibling | (!link_reset_to_send & tx_fill < CHANNEL_DEPTH))
  ==>
  var m: tx_message;
  begin
    decrement(writes[w].ingress, writes[w].epoch, target_of(writes[w]));
    if writes[w].from_sibling then
      m.kind := M_ACK;
      m.generation := writes[w].foreign_gen;
      push_tx(m);
    endif;
    writes[w].phase := W_DONE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Message port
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
    if m.generation = generation then
      decrement(m.segment, m.epoch, 1);
    endif;
  case M_LINK_RESET:
    link_reset();
  else
    error "unexpected message from sibling";
  endswitch;
end;

rule "send link reset"
  link_reset_to_send & tx_fill < CHANNEL_DEPTH
==>
var m: tx_message;
begin
  m.kind := M_LINK_RESET;
  undefine m.generation;
  push_tx(m);
  link_reset_to_send := false;
end;

-- a link reset message is never answered with another
rule "sibling receives"
  tx_fill > 0
==>
var m: tx_message;
begin
  m := tx_queue[0];
  pop_tx();
  switch m.kind
  case M_ACK:
    if m.generation = sibling_gen then
      assert sibling_count > 0 "sibling acknowledgement with no matching count";
      sibling_count := sibling_count - 1;
    endif;
  case M_LINK_RESET:
    sibling_gen := !sibling_gen;
    sibling_count := 0;
  else
    error "unexpected message at sibling";
  endswitch;
end;

rule "sibling sends link reset"
  sibling_reset_to_send & rx_fill < CHANNEL_DEPTH
==>
var m: rx_message;
begin
  m.kind := M_LINK_RESET;
  undefine m.segment;
  undefine m.epoch;
  undefine m.generation;
  push_rx(m);
  sibling_reset_to_send := false;
end;

-- ----------------------------------------------------------------------------
-- Completions
-- ----------------------------------------------------------------------------

ruleset c: completion_id; s: segment_t do
  rule "completion takes vector"
    completions[c].phase = C_IDLE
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
-- Resets
-- ----------------------------------------------------------------------------

-- Acknowledgements already past this die's FIFO halves survive, and carry the
-- old generation.
rule "clk_d2d reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_tx();
  link_reset();
  link_reset_to_send := true;
end;

rule "clk_core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  for w: write_id do
    switch writes[w].phase
    case W_INCREMENT:
      clear_write(w, W_LOST);
    case W_ACKED:
      if !CORE_RESET_ACKS then
        clear_write(w, W_LOST);
      else
        writes[w].excused := true;
      endif;
    case W_DELIVERED:
      if !CORE_RESET_ACKS then
        clear_write(w, W_LOST);
      else
        writes[w].excused := true;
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
  if !CORE_RESET_ACKS then
    clear_rx();
  endif;
  link_reset_to_send := true;
end;

-- the sibling's own reset of either clock
rule "sibling reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for w: write_id do
    if writes[w].phase = W_DELIVERED & writes[w].dest = SIBLING then
      writes[w].phase := W_LOST;
      writes[w].excused := true;
    endif;
  endfor;
  sibling_gen := !sibling_gen;
  sibling_count := 0;
  sibling_reset_to_send := true;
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
  & sibling_count = 0 & rx_fill = 0 & tx_fill = 0;
