-- ============================================================================
-- tracker_pipeline.m : tracker update pipeline, cycle by cycle
-- ============================================================================
-- One tracker, one rule per clk_core cycle. Left out: destinations 1 to 3,
-- ports 3 and the message port as acknowledgement sources, counter overflow
-- and its forced close, the retire broadcast and the hold queues, resets.
-- Seven writes are the fewest that saturate the outstanding count. Copies
-- made by model.mk run two destinations with a 2-bit count, and progress
-- at 3 epochs.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  EPOCHS       : 4;
  DESTS        : 1;
  PORTS        : 2;
  COUNT_MAX    : 7;
  WRITES_MAX   : 7;
  INC_LATENCY  : 2;

  -- Cycles that the closing row stays in flip-flops after the close edge.
  -- A write tagged in the close cycle has its increment applied at the edge
  -- that ends cycle INC_LATENCY after it, which is the write-back edge.
  HOLD_CYCLES  : INC_LATENCY - 1;

  -- The row register drops its row when that epoch is opened again.
  DROP_STALE_ROW : true;

  -- Progress is checked at 3 epochs, because its liveness pass at 4 epochs
  -- is too long for make model.
  CHECK_PROGRESS : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  epoch_t : 0..EPOCHS-1;
  dest_t  : 0..DESTS-1;
  port_t  : 0..PORTS-1;
  count_t   : 0..COUNT_MAX;
  counter_t : 0..WRITES_MAX;
  stage_t : 1..INC_LATENCY;
  hold_t  : 0..HOLD_CYCLES;
  row_t   : array [dest_t] of counter_t;

  ack_t: record
    valid : boolean;
    epoch : epoch_t;
    dest  : dest_t;
  end;

  increment_t: record
    valid : boolean;
    epoch : epoch_t;
    dest  : dest_t;
  end;

  row_register_t: record
    valid : boolean;
    epoch : epoch_t;
    row   : row_t;
  end;

  -- macro read in flight: data read at the last edge, and the decrements
  -- that are lowered from it before the next edge
  read_t: record
    valid : boolean;
    epoch : epoch_t;
    data  : row_t;
    lower : row_t;
  end;

  closing_t: record
    valid : boolean;
    epoch : epoch_t;
    row   : row_t;
    hold  : hold_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  current     : epoch_t;
  oldest      : epoch_t;
  macro       : array [epoch_t] of row_t;
  open_row    : row_t;
  closing     : closing_t;
  row_reg     : row_register_t;
  read        : read_t;
  write_back  : row_register_t;
  outstanding : array [epoch_t] of count_t;
  zero        : array [epoch_t] of boolean;
  ports       : array [port_t] of ack_t;
  increments  : array [stage_t] of increment_t;

  -- abstract exact count: increments applied minus acknowledgements taken
  -- by the concentrator
  exact       : array [epoch_t] of row_t;

  -- derived from the state above at the end of every cycle, to keep the
  -- input guards cheap
  unacked     : array [epoch_t] of row_t;
  in_flight   : 0..WRITES_MAX+INC_LATENCY;
  ready       : array [port_t] of boolean;
  may_close   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_epoch(e: epoch_t): epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function age(e: epoch_t): epoch_t;
begin
  return (e + EPOCHS - oldest) % EPOCHS;
end;

function row_total(r: row_t): 0..DESTS*WRITES_MAX;
var sum: 0..DESTS*WRITES_MAX;
begin
  sum := 0;
  for d: dest_t do
    sum := sum + r[d];
  endfor;
  return sum;
end;

function saturate(n: 0..DESTS*WRITES_MAX): count_t;
begin
  if n >= COUNT_MAX then
    return COUNT_MAX;
  else
    return n;
  endif;
end;

function lowered(r: row_t; amount: row_t): row_t;
var result: row_t;
begin
  for d: dest_t do
    assert r[d] >= amount[d] "counter underflow";
    result[d] := r[d] - amount[d];
  endfor;
  return result;
end;

procedure clear_row(var r: row_t);
begin
  for d: dest_t do
    r[d] := 0;
  endfor;
end;

function writes_in_flight(): 0..WRITES_MAX+INC_LATENCY;
var n: 0..WRITES_MAX+INC_LATENCY;
begin
  n := 0;
  for e: epoch_t do
    n := n + row_total(exact[e]);
  endfor;
  for i: stage_t do
    if increments[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- writes of (e, d) that the bridge has not acknowledged yet
function unacknowledged(e: epoch_t; d: dest_t): counter_t;
var n: counter_t;
begin
  n := exact[e][d];
  for p: port_t do
    if ports[p].valid & ports[p].epoch = e & ports[p].dest = d then
      n := n - 1;
    endif;
  endfor;
  return n;
end;

function increment_pending(e: epoch_t): boolean;
begin
  for i: stage_t do
    if increments[i].valid & increments[i].epoch = e then
      return true;
    endif;
  endfor;
  return false;
end;

-- A closed epoch whose count reads seven or more waits for a row total to
-- set its zero flag, so the concentrator serves it ahead of exact counts.
function urgent(e: epoch_t): boolean;
begin
  return e != current & outstanding[e] = COUNT_MAX;
end;

function served_before(a: epoch_t; b: epoch_t): boolean;
begin
  if urgent(a) != urgent(b) then
    return urgent(a);
  endif;
  return age(a) < age(b);
end;

-- urgent epochs first, then the oldest among the ack port registers
function concentrator_epoch(): epoch_t;
var pick: epoch_t; found: boolean;
begin
  found := false;
  undefine pick;
  for p: port_t do
    if ports[p].valid then
      if !found then
        found := true;
        pick := ports[p].epoch;
      elsif served_before(ports[p].epoch, pick) then
        pick := ports[p].epoch;
      endif;
    endif;
  endfor;
  return pick;
end;

-- a port register takes a new acknowledgement when it is empty or served
function port_ready(p: port_t): boolean;
begin
  return !ports[p].valid | ports[p].epoch = concentrator_epoch();
end;

function close_allowed(): boolean;
begin
  return !closing.valid & next_epoch(current) != oldest;
end;

-- where the count of epoch e lives now
function location(e: epoch_t): row_t;
begin
  if e = current then
    return open_row;
  elsif closing.valid & closing.epoch = e then
    return closing.row;
  elsif row_reg.valid & row_reg.epoch = e then
    return row_reg.row;
  elsif read.valid & read.epoch = e then
    return lowered(read.data, read.lower);
  elsif write_back.valid & write_back.epoch = e then
    return write_back.row;
  else
    return macro[e];
  endif;
end;

function location_matches(e: epoch_t): boolean;
var r: row_t;
begin
  r := location(e);
  for d: dest_t do
    if r[d] != exact[e][d] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_ack(var a: ack_t);
begin
  a.valid := false;
  undefine a.epoch;
  undefine a.dest;
end;

procedure clear_increment(var i: increment_t);
begin
  i.valid := false;
  undefine i.epoch;
  undefine i.dest;
end;

procedure clear_register(var r: row_register_t);
begin
  r.valid := false;
  undefine r.epoch;
  undefine r.row;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.epoch;
  undefine r.data;
  undefine r.lower;
end;

procedure clear_closing(var c: closing_t);
begin
  c.valid := false;
  undefine c.epoch;
  undefine c.row;
  undefine c.hold;
end;

procedure derive();
begin
  for e: epoch_t do
    for d: dest_t do
      unacked[e][d] := unacknowledged(e, d);
    endfor;
  endfor;
  in_flight := writes_in_flight();
  for p: port_t do
    ready[p] := port_ready(p);
  endfor;
  may_close := close_allowed();
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  current := 0;
  oldest := 0;
  for e: epoch_t do
    clear_row(macro[e]);
    clear_row(exact[e]);
    outstanding[e] := 0;
    zero[e] := false;
  endfor;
  clear_row(open_row);
  clear_closing(closing);
  clear_register(row_reg);
  clear_read(read);
  clear_register(write_back);
  for p: port_t do
    clear_ack(ports[p]);
  endfor;
  for i: stage_t do
    clear_increment(increments[i]);
  endfor;
  derive();
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: an acknowledgement offered at each port (0 for none,
-- else 1 + epoch * DESTS + dest), a write tagged with the current epoch
-- (0 for none, else 1 + dest), and a close request.
ruleset ack0: 0..EPOCHS*DESTS; ack1: 0..EPOCHS*DESTS; tag: 0..DESTS; close: boolean do
rule "cycle"
  (!close | may_close)
  & (tag = 0 | in_flight < WRITES_MAX)
  & (ack0 = 0 | (ready[0] & unacked[(ack0 - 1) / DESTS][(ack0 - 1) % DESTS] > 0))
  & (ack1 = 0 | (ready[1] & unacked[(ack1 - 1) / DESTS][(ack1 - 1) % DESTS]
                            > (ack0 = ack1 ? 1 : 0)))
==>
var
  offered       : array [port_t] of 0..EPOCHS*DESTS;
  served        : array [port_t] of boolean;
  update_valid  : boolean;
  update_epoch  : epoch_t;
  update        : row_t;
  update_total  : 0..DESTS*WRITES_MAX;
  new_read      : boolean;
  read_epoch    : epoch_t;
  port_busy     : boolean;
  written       : boolean;
  written_epoch : epoch_t;
  written_row   : row_t;
  old_current   : epoch_t;
  old_zero      : array [epoch_t] of boolean;
  landing       : read_t;
  evicted       : row_register_t;
  arriving      : increment_t;
  e             : epoch_t;
begin
  offered[0] := ack0;
  offered[1] := ack1;
  old_current := current;
  old_zero := zero;
  undefine written_epoch;
  undefine written_row;
  undefine read_epoch;

  -- Concentrator

  update_valid := false;
  undefine update_epoch;
  for p: port_t do
    if ports[p].valid then
      if !update_valid then
        update_valid := true;
        update_epoch := ports[p].epoch;
      elsif served_before(ports[p].epoch, update_epoch) then
        update_epoch := ports[p].epoch;
      endif;
    endif;
  endfor;

  clear_row(update);
  for p: port_t do
    served[p] := update_valid & ports[p].valid & ports[p].epoch = update_epoch;
    if served[p] then
      update[ports[p].dest] := update[ports[p].dest] + 1;
    endif;
  endfor;
  if served[0] & served[1] then
    cover "two ports merged" true;
  endif;

  -- Update goes to the row that holds its epoch

  new_read := false;
  if update_valid then
    e := update_epoch;
    update_total := row_total(update);
    exact[e] := lowered(exact[e], update);

    if e = current then
      open_row := lowered(open_row, update);
    elsif closing.valid & closing.epoch = e then
      closing.row := lowered(closing.row, update);
      cover "acknowledgement to closing row" true;
    elsif row_reg.valid & row_reg.epoch = e then
      row_reg.row := lowered(row_reg.row, update);
      cover "update in row register" true;
    elsif read.valid & read.epoch = e then
      for d: dest_t do
        read.lower[d] := read.lower[d] + update[d];
      endfor;
      cover "update merged into read" true;
    else
      new_read := true;
      read_epoch := e;
    endif;

    -- exact outstanding count sets the zero flag now
    if outstanding[e] < COUNT_MAX then
      assert outstanding[e] >= update_total "outstanding count underflow";
      outstanding[e] := outstanding[e] - update_total;
      if outstanding[e] = 0 & e != current & !(closing.valid & closing.epoch = e) then
        zero[e] := true;
      endif;
    endif;
  endif;

  -- Increment from the ingress

  arriving := increments[1];
  if arriving.valid then
    e := arriving.epoch;
    if e = current then
      open_row[arriving.dest] := open_row[arriving.dest] + 1;
    elsif closing.valid & closing.epoch = e then
      closing.row[arriving.dest] := closing.row[arriving.dest] + 1;
      cover "late increment to closing row" true;
    else
      error "increment for a row no longer in flip-flops";
    endif;
    exact[e][arriving.dest] := exact[e][arriving.dest] + 1;
    outstanding[e] := saturate(outstanding[e] + 1);
  endif;

  -- Write port: closing row first, then a deferred row-register write

  port_busy := false;
  written := false;
  if closing.valid then
    if closing.hold = 0 then
      macro[closing.epoch] := closing.row;
      written := true;
      written_epoch := closing.epoch;
      written_row := closing.row;
      port_busy := true;
      outstanding[closing.epoch] := saturate(row_total(closing.row));
      zero[closing.epoch] := row_total(closing.row) = 0;
      cover "closing row saturates count" row_total(closing.row) >= COUNT_MAX;
      clear_closing(closing);
    else
      closing.hold := closing.hold - 1;
    endif;
  endif;

  if write_back.valid then
    assert !port_busy "two writes on one port";
    macro[write_back.epoch] := write_back.row;
    written := true;
    written_epoch := write_back.epoch;
    written_row := write_back.row;
    port_busy := true;
    clear_register(write_back);
  endif;

  -- Read result lands in the row register, which writes back its old row

  landing := read;
  clear_register(evicted);
  if landing.valid then
    evicted := row_reg;
    row_reg.valid := true;
    row_reg.epoch := landing.epoch;
    row_reg.row := lowered(landing.data, landing.lower);
    if row_total(landing.lower) > 0 & outstanding[landing.epoch] = COUNT_MAX then
      cover "row read lowers saturated count" row_total(row_reg.row) < COUNT_MAX;
      cover "zero flag from row read" row_total(row_reg.row) = 0;
    endif;
  endif;

  if evicted.valid then
    if port_busy then
      write_back := evicted;
      cover "row register write waits" true;
    else
      macro[evicted.epoch] := evicted.row;
      written := true;
      written_epoch := evicted.epoch;
      written_row := evicted.row;
      port_busy := true;
    endif;
  endif;

  -- Rows in flip-flops reload the outstanding count

  if row_reg.valid then
    outstanding[row_reg.epoch] := saturate(row_total(row_reg.row));
    if row_total(row_reg.row) = 0 & row_reg.epoch != current
       & !(closing.valid & closing.epoch = row_reg.epoch) then
      zero[row_reg.epoch] := true;
    endif;
  endif;
  outstanding[current] := saturate(row_total(open_row));
  if closing.valid then
    outstanding[closing.epoch] := saturate(row_total(closing.row));
  endif;

  -- Macro read at this edge, taking the data written on the same edge

  if new_read then
    read.valid := true;
    read.epoch := read_epoch;
    read.lower := update;
    if written & written_epoch = read_epoch then
      read.data := written_row;
      cover "read takes written row" true;
    else
      read.data := macro[read_epoch];
    endif;
  else
    clear_read(read);
  endif;

  -- Retire: find-first over the registered zero flags

  e := oldest;
  while e != old_current & old_zero[e] do
    e := next_epoch(e);
  endwhile;
  oldest := e;

  -- Close

  if close then
    closing.valid := true;
    closing.epoch := old_current;
    closing.row := open_row;
    closing.hold := HOLD_CYCLES;
    zero[old_current] := false;
    current := next_epoch(old_current);
    clear_row(open_row);
    zero[current] := false;
    outstanding[current] := 0;
    undefine macro[current];
    if DROP_STALE_ROW & row_reg.valid & row_reg.epoch = current then
      assert row_total(row_reg.row) = 0 "reopened epoch still counted";
      clear_register(row_reg);
    endif;
  endif;

  -- Increment pipeline from tagging

  for i: 1..INC_LATENCY-1 do
    increments[i] := increments[i+1];
  endfor;
  if tag = 0 then
    clear_increment(increments[INC_LATENCY]);
  else
    increments[INC_LATENCY].valid := true;
    increments[INC_LATENCY].epoch := old_current;
    increments[INC_LATENCY].dest := tag - 1;
  endif;

  -- Ack port registers

  for p: port_t do
    if served[p] then
      clear_ack(ports[p]);
    endif;
    if offered[p] != 0 then
      assert !ports[p].valid "ack port register overrun";
      ports[p].valid := true;
      ports[p].epoch := (offered[p] - 1) / DESTS;
      ports[p].dest := (offered[p] - 1) % DESTS;
    endif;
  endfor;

  derive();
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "data"
  forall e: epoch_t do
    location_matches(e)
  endforall;

invariant "order"
  forall e: epoch_t do
    zero[e] -> (e != current & row_total(exact[e]) = 0 & !increment_pending(e))
  endforall;

invariant "outstanding count"
  forall e: epoch_t do
    (outstanding[e] < COUNT_MAX -> outstanding[e] = row_total(exact[e]))
    & (row_total(exact[e]) >= COUNT_MAX -> outstanding[e] = COUNT_MAX)
  endforall;

liveness "retires"
  !CHECK_PROGRESS
  | oldest = current
  & forall e: epoch_t do row_total(exact[e]) = 0 endforall
  & forall i: stage_t do !increments[i].valid endforall;
