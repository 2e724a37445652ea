-- Packet rules of the sequence, buffer and playout units at two flows

-- The window is 4 slots and the numbers run modulo 16, so a packet is in
-- the window at d < 4, ahead at 4 <= d < 8 and late at d >= 8. The bound
-- stands for CATCHUP_BOUND and the run for the eight far packets.
-- Flow 0 takes every packet. Flow 1 takes only packets that fall in its
-- window, at depth 1, which keeps the run under five minutes.
const
  FLOW_COUNT: 2;
  SLOT_COUNT: 4;
  SEGMENT_COUNT: 3;
  NUMBER_COUNT: 16;
  HALF: 8;
  CATCHUP_BOUND: 5;
  RESYNC_RUN: 2;
  POOL_RESERVE: 1;
  DEPTH_SUM_LIMIT: 2;
  QUEUE_SIZE: 1;

type
  flow_t: 0..FLOW_COUNT-1;
  segment_t: scalarset(SEGMENT_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  number_t: 0..NUMBER_COUNT-1;
  depth_t: 1..SLOT_COUNT-1;
  span_t: 0..SLOT_COUNT;
  count_t: 0..SEGMENT_COUNT;
  mode_t: enum { Disabled, Flushing, Waiting, Running };
  class_t: enum { Accept, Duplicate, PoolEmpty, Ahead, Late, Far };

  descriptor_t: record
    segment: segment_t;
    number: number_t;
  end;

  flow_state_t: record
    mode: mode_t;
    depth: depth_t;
    accepted: array[slot_t] of boolean;
    ready: array[slot_t] of boolean;
    stale: array[slot_t] of boolean;
    descriptor: array[slot_t] of descriptor_t;
    catchup: boolean;
    target: number_t;
    far_run: 0..RESYNC_RUN-1;
    writing: boolean;
    restart: boolean;
  end;

  write_t: record
    active: boolean;
    flow: flow_t;
    slot: slot_t;
    number: number_t;
  end;

  entry_t: record
    flow: flow_t;
    number: number_t;
    ais: boolean;
    segment: segment_t;
    restart: boolean;
  end;

var
  free: array[segment_t] of boolean;
  payload: array[segment_t] of number_t;
  flows: array[flow_t] of flow_state_t;
  writes: array[segment_t] of write_t;
  queue: array[0..QUEUE_SIZE-1] of entry_t;
  queue_count: 0..QUEUE_SIZE;
  last_played: array[flow_t] of number_t;

-- Window arithmetic

function distance(origin: number_t; n: number_t): number_t;
begin
  return (n + NUMBER_COUNT - origin) % NUMBER_COUNT;
end;

function span(f: flow_t): span_t;
var result: span_t;
begin
  result := 0;
  for s: slot_t do
    if flows[f].accepted[s] then
      result := s + 1;
    endif;
  endfor;
  return result;
end;

function free_count(): count_t;
var result: count_t;
begin
  result := 0;
  for p: segment_t do
    if free[p] then
      result := result + 1;
    endif;
  endfor;
  return result;
end;

function pool_low(): boolean;
begin
  return free_count() < POOL_RESERVE;
end;

function depth_sum(): 0..FLOW_COUNT*(SLOT_COUNT-1);
var result: 0..FLOW_COUNT*(SLOT_COUNT-1);
begin
  result := 0;
  for f: flow_t do
    if flows[f].mode = Waiting | flows[f].mode = Running then
      result := result + flows[f].depth;
    endif;
  endfor;
  return result;
end;

function classify(f: flow_t; d: number_t): class_t;
begin
  if d < SLOT_COUNT then
    if flows[f].accepted[d] | flows[f].stale[d] then
      return Duplicate;
    elsif free_count() = 0 then
      return PoolEmpty;
    else
      return Accept;
    endif;
  elsif d < HALF then
    if d <= CATCHUP_BOUND then
      return Ahead;
    else
      return Far;
    endif;
  elsif NUMBER_COUNT - d <= CATCHUP_BOUND then
    return Late;
  else
    return Far;
  endif;
end;

-- Playout eligibility

function may_release(f: flow_t): boolean;
begin
  return flows[f].mode = Running
         & flows[f].accepted[0] & flows[f].ready[0]
         & (span(f) >= flows[f].depth | flows[f].catchup | pool_low());
end;

function may_lose(f: flow_t): boolean;
begin
  return flows[f].mode = Running
         & !flows[f].accepted[0]
         & (span(f) >= flows[f].depth + 1 | flows[f].catchup
            | (pool_low() & span(f) >= 1));
end;

-- Shared steps

procedure accept(f: flow_t; d: slot_t);
var taken: boolean;
begin
  taken := false;
  for p: segment_t do
    if !taken & free[p] then
      taken := true;
      free[p] := false;
      payload[p] := d;
      writes[p].active := true;
      writes[p].flow := f;
      writes[p].slot := d;
      writes[p].number := d;
    endif;
  endfor;
  assert taken "accept with an empty pool";
  flows[f].accepted[d] := true;
  flows[f].writing := true;
end;

procedure release_segment(p: segment_t);
begin
  if free[p] then
    error "segment freed twice";
  endif;
  free[p] := true;
  undefine payload[p];
end;

procedure clear_window(f: flow_t);
begin
  for s: slot_t do
    if flows[f].accepted[s] & flows[f].ready[s] then
      flows[f].stale[s] := true;
      undefine payload[flows[f].descriptor[s].segment];
      undefine flows[f].descriptor[s].number;
    elsif !flows[f].stale[s] then
      undefine flows[f].descriptor[s];
    endif;
    flows[f].accepted[s] := false;
    flows[f].ready[s] := false;
  endfor;
  flows[f].catchup := false;
  undefine flows[f].target;
  flows[f].far_run := 0;
end;

-- Numbers are held relative to the flow's base. Moving the base by k turns
-- the slots by k and takes k from every number of the flow, so the states
-- of two bases that differ only by a shift are one state.
procedure move_base(f: flow_t; k: number_t);
var slots: flow_state_t;
begin
  slots := flows[f];
  for s: slot_t do
    flows[f].accepted[s] := slots.accepted[(s + k) % SLOT_COUNT];
    flows[f].ready[s] := slots.ready[(s + k) % SLOT_COUNT];
    flows[f].stale[s] := slots.stale[(s + k) % SLOT_COUNT];
    flows[f].descriptor[s] := slots.descriptor[(s + k) % SLOT_COUNT];
    if flows[f].ready[s] then
      flows[f].descriptor[s].number := distance(k, flows[f].descriptor[s].number);
    endif;
  endfor;
  for p: segment_t do
    if writes[p].active & writes[p].flow = f then
      writes[p].slot := (writes[p].slot + NUMBER_COUNT - k) % SLOT_COUNT;
      writes[p].number := distance(k, writes[p].number);
      payload[p] := distance(k, payload[p]);
    endif;
  endfor;
  for i: 0..QUEUE_SIZE-1 do
    if i < queue_count & queue[i].flow = f then
      queue[i].number := distance(k, queue[i].number);
      if !queue[i].ais then
        payload[queue[i].segment] := distance(k, payload[queue[i].segment]);
      endif;
    endif;
  endfor;
  for s: slot_t do
    if flows[f].ready[s] then
      payload[flows[f].descriptor[s].segment] := distance(k, payload[flows[f].descriptor[s].segment]);
    endif;
  endfor;
  if flows[f].catchup then
    flows[f].target := distance(k, flows[f].target);
  endif;
  if !isundefined(last_played[f]) then
    last_played[f] := distance(k, last_played[f]);
  endif;
end;

procedure advance(f: flow_t);
begin
  flows[f].accepted[0] := false;
  flows[f].ready[0] := false;
  if !flows[f].stale[0] then
    undefine flows[f].descriptor[0];
  endif;
  move_base(f, 1);
  flows[f].restart := false;
  if flows[f].catchup & (2 * NUMBER_COUNT - 1 - flows[f].target) % NUMBER_COUNT < HALF then
    flows[f].catchup := false;
    undefine flows[f].target;
  endif;
end;

procedure push(f: flow_t; n: number_t; ais: boolean);
begin
  queue[queue_count].flow := f;
  queue[queue_count].number := n;
  queue[queue_count].ais := ais;
  queue[queue_count].restart := flows[f].restart;
  queue_count := queue_count + 1;
end;

-- Start

startstate
begin
  for p: segment_t do
    free[p] := true;
    undefine payload[p];
    writes[p].active := false;
    undefine writes[p].flow;
    undefine writes[p].slot;
    undefine writes[p].number;
  endfor;
  for f: flow_t do
    flows[f].mode := Disabled;
    undefine flows[f].depth;
    for s: slot_t do
      flows[f].accepted[s] := false;
      flows[f].ready[s] := false;
      flows[f].stale[s] := false;
      undefine flows[f].descriptor[s];
    endfor;
    flows[f].catchup := false;
    undefine flows[f].target;
    flows[f].far_run := 0;
    flows[f].writing := false;
    flows[f].restart := false;
    undefine last_played[f];
  endfor;
  for i: 0..QUEUE_SIZE-1 do
    undefine queue[i];
  endfor;
  queue_count := 0;
end;

-- Register writes

ruleset f: flow_t; d: depth_t do
  rule "enable"
    flows[f].mode = Disabled & depth_sum() + d <= DEPTH_SUM_LIMIT & (f = 0 | d = 1)
  ==>
  begin
    flows[f].mode := Waiting;
    flows[f].depth := d;
    flows[f].restart := true;
  end;
endruleset;

ruleset f: flow_t do
  rule "disable"
    flows[f].mode = Waiting | flows[f].mode = Running
  ==>
  var flushing: boolean;
  begin
    clear_window(f);
    undefine flows[f].depth;
    flows[f].restart := false;
    undefine last_played[f];
    for i: 0..QUEUE_SIZE-1 do
      if i < queue_count & queue[i].flow = f then
        queue[i].restart := true;
      endif;
    endfor;
    flushing := false;
    for s: slot_t do
      if flows[f].stale[s] then
        flushing := true;
      endif;
    endfor;
    if flushing then
      flows[f].mode := Flushing;
    else
      flows[f].mode := Disabled;
    endif;
  end;
endruleset;

-- Flush walk, one slot a step

ruleset f: flow_t; s: slot_t do
  rule "flush"
    flows[f].stale[s]
  ==>
  var flushing: boolean;
  begin
    release_segment(flows[f].descriptor[s].segment);
    flows[f].stale[s] := false;
    undefine flows[f].descriptor[s];
    flushing := false;
    for t: slot_t do
      if flows[f].stale[t] then
        flushing := true;
      endif;
    endfor;
    if flows[f].mode = Flushing & !flushing then
      flows[f].mode := Disabled;
    endif;
  end;
endruleset;

-- Packet decisions

-- A flow's write lands before its next decision, because headers are at
-- least five cycles apart and the write lands within five.
ruleset f: flow_t do
  rule "first packet"
    flows[f].mode = Waiting & !flows[f].writing & free_count() > 0
  ==>
  begin
    flows[f].mode := Running;
    accept(f, 0);
  end;
endruleset;

ruleset f: flow_t; d: number_t do
  rule "packet"
    flows[f].mode = Running & !flows[f].writing & (f = 0 | d < SLOT_COUNT)
  ==>
  begin
    switch classify(f, d)
    case Accept:
      flows[f].far_run := 0;
      accept(f, d);
    case Duplicate, PoolEmpty, Late:
      flows[f].far_run := 0;
    case Ahead:
      flows[f].far_run := 0;
      if !flows[f].catchup then
        flows[f].catchup := true;
        flows[f].target := d;
      elsif d > flows[f].target then
        flows[f].target := d;
      endif;
    case Far:
      if flows[f].far_run + 1 < RESYNC_RUN then
        flows[f].far_run := flows[f].far_run + 1;
      else
        for s: slot_t do
          assert !flows[f].accepted[s] | flows[f].ready[s] "resync with a write in flight";
        endfor;
        clear_window(f);
        undefine last_played[f];
        move_base(f, d);
        flows[f].restart := true;
        if flows[f].stale[0] then
          release_segment(flows[f].descriptor[0].segment);
          flows[f].stale[0] := false;
          undefine flows[f].descriptor[0];
        endif;
        if free_count() > 0 then
          accept(f, 0);
        endif;
      endif;
    endswitch;
  end;
endruleset;

-- Buffer manager writes: ready after the last word, or rollback

ruleset p: segment_t; rollback: boolean do
  rule "segment write lands"
    writes[p].active
  ==>
  var f: flow_t;
  var s: slot_t;
  begin
    f := writes[p].flow;
    s := writes[p].slot;
    if flows[f].mode = Running & flows[f].accepted[s] then
      if flows[f].ready[s] then
        error "write to a slot that is already ready";
      endif;
      if s != writes[p].number then
        error "write into a slot that now stands for another number";
      endif;
      if rollback then
        flows[f].accepted[s] := false;
        release_segment(p);
      else
        if flows[f].stale[s] then
          error "descriptor written over one not yet freed";
        endif;
        flows[f].ready[s] := true;
        flows[f].descriptor[s].segment := p;
        flows[f].descriptor[s].number := writes[p].number;
      endif;
    else
      release_segment(p);
    endif;
    flows[f].writing := false;
    writes[p].active := false;
    undefine writes[p].flow;
    undefine writes[p].slot;
    undefine writes[p].number;
  end;
endruleset;

-- Playout advance

ruleset f: flow_t do
  rule "release base"
    may_release(f) & queue_count < QUEUE_SIZE
  ==>
  begin
    if flows[f].descriptor[0].number != 0 then
      error "descriptor of the base holds another number";
    endif;
    queue[queue_count].segment := flows[f].descriptor[0].segment;
    push(f, 0, false);
    advance(f);
  end;

  rule "declare base lost"
    may_lose(f) & queue_count < QUEUE_SIZE
  ==>
  begin
    push(f, 0, true);
    advance(f);
  end;
endruleset;

-- Egress takes the oldest played segment

rule "segment played"
  queue_count > 0
==>
var f: flow_t;
begin
  f := queue[0].flow;
  if !queue[0].restart & !isundefined(last_played[f]) then
    if queue[0].number != (last_played[f] + 1) % NUMBER_COUNT then
      error "played numbers of a flow are not consecutive";
    endif;
  endif;
  if !queue[0].ais then
    if payload[queue[0].segment] != queue[0].number then
      error "segment played for a number holds another packet";
    endif;
    release_segment(queue[0].segment);
  endif;
  if flows[f].mode = Running then
    last_played[f] := queue[0].number;
  else
    undefine last_played[f];
  endif;
  for i: 0..QUEUE_SIZE-1 do
    if i > 0 then
      queue[i - 1] := queue[i];
    endif;
  endfor;
  undefine queue[QUEUE_SIZE - 1];
  queue_count := queue_count - 1;
end;

-- Ownership

function owners(p: segment_t): 0..FLOW_COUNT*SLOT_COUNT+QUEUE_SIZE+2;
var result: 0..FLOW_COUNT*SLOT_COUNT+QUEUE_SIZE+2;
begin
  result := 0;
  if free[p] then
    result := result + 1;
  endif;
  if writes[p].active then
    result := result + 1;
  endif;
  for f: flow_t do
    for s: slot_t do
      if (flows[f].ready[s] | flows[f].stale[s]) & flows[f].descriptor[s].segment = p then
        result := result + 1;
      endif;
    endfor;
  endfor;
  for i: 0..QUEUE_SIZE-1 do
    if i < queue_count & !queue[i].ais & queue[i].segment = p then
      result := result + 1;
    endif;
  endfor;
  return result;
end;

invariant "every segment has exactly one owner"
  forall p: segment_t do
    owners(p) = 1
  endforall;

invariant "slot bits agree"
  forall f: flow_t do forall s: slot_t do
    (flows[f].ready[s] -> flows[f].accepted[s])
    & (flows[f].stale[s] -> !flows[f].accepted[s])
    & ((flows[f].mode = Disabled | flows[f].mode = Waiting) -> !flows[f].accepted[s])
    & (flows[f].mode = Disabled -> !flows[f].stale[s])
  endforall endforall;

invariant "a slot waiting for its write has one in flight"
  forall f: flow_t do forall s: slot_t do
    (flows[f].accepted[s] & !flows[f].ready[s])
    -> exists p: segment_t do
         writes[p].active & writes[p].flow = f & writes[p].slot = s
       endexists
  endforall endforall;

-- Data

invariant "a ready slot holds its own number"
  forall f: flow_t do forall s: slot_t do
    (flows[f].mode = Running & flows[f].ready[s])
    -> (flows[f].descriptor[s].number = s
        & payload[flows[f].descriptor[s].segment] = s)
  endforall endforall;

invariant "a write carries its packet"
  forall p: segment_t do
    writes[p].active -> payload[p] = writes[p].number
  endforall;

invariant "a catch-up target lies ahead of the base"
  forall f: flow_t do
    flows[f].catchup
    -> (flows[f].mode = Running & flows[f].target < HALF)
  endforall;

-- Deadlock

invariant "an empty pool always drains"
  free_count() = 0
  -> (queue_count > 0
      | (exists p: segment_t do writes[p].active endexists)
      | (exists f: flow_t do
           may_release(f) | may_lose(f)
           | (exists s: slot_t do flows[f].stale[s] endexists)
         endexists))
