-- Sequence loop, buffer manager writes and playout advance, one rule a clock cycle

-- One flow with a 4-slot window, numbers modulo 8 and 3 pool segments.
-- Numbers and slots are held relative to the flow's base: an advance turns
-- the slot tables and takes one from every number in flight.
const
  SLOT_COUNT: 4;
  SEGMENT_COUNT: 3;
  NUMBER_COUNT: 8;
  POOL_RESERVE: 1;
  DEPTH_SUM_LIMIT: 2;

type
  segment_t: scalarset(SEGMENT_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  number_t: 0..NUMBER_COUNT-1;
  span_t: 0..SLOT_COUNT;
  depth_t: 1..DEPTH_SUM_LIMIT;
  delay_t: 0..4;
  busy_t: 0..4;
  shape_t: enum { Good, Short, Unended };
  outcome_t: enum { Accept, Duplicate, Dropped };
  playout_state_t: enum { Idle, Descriptor, Payload };
  choice_t: enum { NoAdvance, Advance };
  register_t: enum { NoWrite, Disable, EnableOne, EnableTwo };

  header_t: record
    valid: boolean;
    number: number_t;
    shape: shape_t;
  end;

  decision_t: record
    valid: boolean;
    outcome: outcome_t;
    slot: slot_t;
  end;

  write_t: record
    active: boolean;
    remaining: delay_t;
    rollback: boolean;
    slot: slot_t;
    number: number_t;
  end;

  descriptor_t: record
    segment: segment_t;
    number: number_t;
  end;

var
  -- flow table
  enabled: boolean;
  started: boolean;
  flushing: boolean;
  depth: depth_t;
  accepted: array[slot_t] of boolean;
  ready: array[slot_t] of boolean;
  stale: array[slot_t] of boolean;
  span: span_t;

  -- window bank, payload banks and pool
  descriptor: array[slot_t] of descriptor_t;
  payload: array[segment_t] of number_t;
  free: array[segment_t] of boolean;

  -- receiver and loop registers
  busy: busy_t;
  stage1: header_t;
  stage2: header_t;
  loop1: header_t;
  loop2: decision_t;

  -- buffer manager write pipeline, one entry a segment
  writes: array[segment_t] of write_t;

  -- playout
  playout_state: playout_state_t;
  playout_number: number_t;
  playout_ais: boolean;
  playout_slot: slot_t;
  playout_segment: segment_t;

function free_count(): 0..SEGMENT_COUNT;
var result: 0..SEGMENT_COUNT;
begin
  result := 0;
  for p: segment_t do
    if free[p] then
      result := result + 1;
    endif;
  endfor;
  return result;
end;

function derived_span(): span_t;
var result: span_t;
begin
  result := 0;
  for s: slot_t do
    if accepted[s] then
      result := s + 1;
    endif;
  endfor;
  return result;
end;

function in_loop(): boolean;
begin
  return stage2.valid | loop1.valid | loop2.valid;
end;

function may_release(): boolean;
begin
  return accepted[0] & ready[0]
         & (span >= depth | free_count() < POOL_RESERVE);
end;

function may_lose(): boolean;
begin
  return !accepted[0]
         & (span >= depth + 1 | (free_count() < POOL_RESERVE & span >= 1));
end;

function may_advance(): boolean;
begin
  return enabled & started & !flushing & !in_loop() & playout_state = Idle
         & (may_release() | may_lose());
end;

function pipeline_empty(): boolean;
begin
  return !stage1.valid & !stage2.valid & !loop1.valid & !loop2.valid
         & !(exists p: segment_t do writes[p].active endexists);
end;

function shift(n: number_t; k: number_t): number_t;
begin
  return (n + NUMBER_COUNT - k) % NUMBER_COUNT;
end;

procedure release_segment(p: segment_t);
begin
  if free[p] then
    error "segment freed twice";
  endif;
  free[p] := true;
  undefine payload[p];
end;

procedure clear_header(var h: header_t);
begin
  h.valid := false;
  undefine h.number;
  undefine h.shape;
end;

-- Move the base by k: turn the tables and renumber everything in flight
procedure move_base(k: number_t);
var old_accepted: array[slot_t] of boolean;
var old_ready: array[slot_t] of boolean;
var old_stale: array[slot_t] of boolean;
var old_descriptor: array[slot_t] of descriptor_t;
begin
  old_accepted := accepted;
  old_ready := ready;
  old_stale := stale;
  old_descriptor := descriptor;
  for s: slot_t do
    accepted[s] := old_accepted[(s + k) % SLOT_COUNT];
    ready[s] := old_ready[(s + k) % SLOT_COUNT];
    stale[s] := old_stale[(s + k) % SLOT_COUNT];
    descriptor[s] := old_descriptor[(s + k) % SLOT_COUNT];
    if !isundefined(descriptor[s].number) then
      descriptor[s].number := shift(descriptor[s].number, k);
    endif;
  endfor;
  for p: segment_t do
    if !isundefined(payload[p]) then
      payload[p] := shift(payload[p], k);
    endif;
    if writes[p].active then
      writes[p].slot := (writes[p].slot + NUMBER_COUNT - k) % SLOT_COUNT;
      writes[p].number := shift(writes[p].number, k);
    endif;
  endfor;
  if stage1.valid then
    stage1.number := shift(stage1.number, k);
  endif;
  if stage2.valid then
    stage2.number := shift(stage2.number, k);
  endif;
  if loop1.valid then
    loop1.number := shift(loop1.number, k);
  endif;
  if !isundefined(loop2.slot) then
    loop2.slot := (loop2.slot + NUMBER_COUNT - k) % SLOT_COUNT;
  endif;
  if playout_state != Idle then
    playout_number := shift(playout_number, k);
    playout_slot := (playout_slot + NUMBER_COUNT - k) % SLOT_COUNT;
  endif;
end;

startstate
begin
  enabled := false;
  started := false;
  flushing := false;
  undefine depth;
  for s: slot_t do
    accepted[s] := false;
    ready[s] := false;
    stale[s] := false;
    undefine descriptor[s];
  endfor;
  span := 0;
  for p: segment_t do
    free[p] := true;
    undefine payload[p];
    writes[p].active := false;
    undefine writes[p].remaining;
    undefine writes[p].rollback;
    undefine writes[p].slot;
    undefine writes[p].number;
  endfor;
  busy := 0;
  clear_header(stage1);
  clear_header(stage2);
  clear_header(loop1);
  loop2.valid := false;
  undefine loop2.outcome;
  undefine loop2.slot;
  playout_state := Idle;
  undefine playout_number;
  undefine playout_ais;
  undefine playout_slot;
  undefine playout_segment;
end;

-- One clk_pkt cycle. The inputs are a header at the west edge, the
-- playout's pick and an APB register write; every unit reads the registers
-- of this cycle and the merged result is the next cycle's registers.
ruleset header: 0..NUMBER_COUNT; shape: shape_t; choice: choice_t; register: register_t do
  rule "clock"
    (header = NUMBER_COUNT | busy = 0)
    & (header < NUMBER_COUNT | shape = Good)
    & (choice = NoAdvance | may_advance())
    & (register != Disable | enabled)
    & (register = NoWrite | register = Disable
       | (!enabled & !flushing & pipeline_empty()
          & (register = EnableOne | DEPTH_SUM_LIMIT >= 2)))
  ==>
  var next_stage1: header_t;
  var next_stage2: header_t;
  var next_loop1: header_t;
  var next_loop2: decision_t;
  var taken: boolean;
  var first: boolean;
  var first_number: number_t;
  var walked: boolean;
  begin
    -- receiver and label stage
    clear_header(next_stage1);
    if header < NUMBER_COUNT then
      next_stage1.valid := true;
      next_stage1.number := header;
      next_stage1.shape := shape;
      switch shape
      case Good, Unended:
        busy := 4;
      case Short:
        busy := 1;
      endswitch;
    elsif busy > 0 then
      busy := busy - 1;
    endif;
    next_stage2 := stage1;
    if stage1.valid & !enabled then
      clear_header(next_stage2);
    endif;
    next_loop1 := stage2;

    -- loop cycle 1: classify and allocate
    next_loop2.valid := false;
    undefine next_loop2.outcome;
    undefine next_loop2.slot;
    first := false;
    undefine first_number;
    if loop1.valid then
      next_loop2.valid := true;
      if !enabled | flushing then
        next_loop2.outcome := Dropped;
      elsif !started & free_count() > 0 then
        first := true;
        first_number := loop1.number;
        next_loop2.outcome := Accept;
        next_loop2.slot := loop1.number % SLOT_COUNT;
      elsif !started then
        next_loop2.outcome := Dropped;
      elsif loop1.number >= SLOT_COUNT then
        next_loop2.outcome := Dropped;
      elsif accepted[loop1.number] | stale[loop1.number] then
        next_loop2.outcome := Duplicate;
      elsif free_count() = 0 then
        next_loop2.outcome := Dropped;
      else
        next_loop2.outcome := Accept;
        next_loop2.slot := loop1.number;
      endif;
    endif;

    -- loop cycle 2: write back the decision taken a cycle ago
    if loop2.valid & loop2.outcome = Accept & enabled & register != Disable then
      accepted[loop2.slot] := true;
      if loop2.slot + 1 > span then
        span := loop2.slot + 1;
      endif;
    endif;

    -- buffer manager writes that land in this cycle
    for p: segment_t do
      if writes[p].active & writes[p].remaining = 0 then
        if enabled & register != Disable & accepted[writes[p].slot] then
          if ready[writes[p].slot] then
            error "write to a slot that is already ready";
          endif;
          if writes[p].slot != writes[p].number then
            error "write into a slot that now stands for another number";
          endif;
          if writes[p].rollback then
            accepted[writes[p].slot] := false;
            span := derived_span();
            release_segment(p);
          else
            if stale[writes[p].slot] then
              error "descriptor written over one not yet freed";
            endif;
            ready[writes[p].slot] := true;
            descriptor[writes[p].slot].segment := p;
            descriptor[writes[p].slot].number := writes[p].number;
          endif;
        else
          release_segment(p);
        endif;
        writes[p].active := false;
        undefine writes[p].remaining;
        undefine writes[p].rollback;
        undefine writes[p].slot;
        undefine writes[p].number;
      elsif writes[p].active then
        writes[p].remaining := writes[p].remaining - 1;
      endif;
    endfor;

    -- segment allocated in loop cycle 1 enters the write pipeline
    if next_loop2.valid & next_loop2.outcome = Accept then
      taken := false;
      for p: segment_t do
        if !taken & free[p] & !writes[p].active then
          taken := true;
          free[p] := false;
          payload[p] := loop1.number;
          writes[p].active := true;
          writes[p].slot := next_loop2.slot;
          writes[p].number := loop1.number;
          switch loop1.shape
          case Good:
            writes[p].rollback := false;
            writes[p].remaining := 4;
          case Unended:
            writes[p].rollback := true;
            writes[p].remaining := 3;
          case Short:
            writes[p].rollback := true;
            writes[p].remaining := 0;
          endswitch;
        endif;
      endfor;
      assert taken "accept with an empty pool";
    endif;

    -- playout: free the segment read last cycle, read the descriptor
    switch playout_state
    case Payload:
      if payload[playout_segment] != playout_number then
        error "segment played for a number holds another packet";
      endif;
      release_segment(playout_segment);
      playout_state := Idle;
      undefine playout_number;
      undefine playout_ais;
      undefine playout_slot;
      undefine playout_segment;
    case Descriptor:
      if playout_ais then
        playout_state := Idle;
        undefine playout_number;
        undefine playout_ais;
        undefine playout_slot;
      else
        if isundefined(descriptor[playout_slot].number) then
          error "descriptor read after the advance finds no segment";
        endif;
        if descriptor[playout_slot].number != playout_number then
          error "descriptor read after the advance holds another number";
        endif;
        playout_segment := descriptor[playout_slot].segment;
        undefine descriptor[playout_slot];
        playout_state := Payload;
      endif;
    case Idle:
    endswitch;

    -- flush walk, one slot a cycle
    walked := false;
    for s: slot_t do
      if !walked & stale[s] then
        walked := true;
        release_segment(descriptor[s].segment);
        stale[s] := false;
        undefine descriptor[s];
      endif;
    endfor;
    if flushing & !(exists s: slot_t do stale[s] endexists) then
      flushing := false;
    endif;

    stage1 := next_stage1;
    stage2 := next_stage2;
    loop1 := next_loop1;
    loop2 := next_loop2;
    if !loop2.valid | loop2.outcome != Accept then
      undefine loop2.slot;
    endif;
    if !loop2.valid then
      undefine loop2.outcome;
    endif;

    -- the first packet sets the base
    if first & register != Disable then
      started := true;
      move_base(first_number);
    endif;

    -- playout advance, applied after the other writers of this cycle
    if choice = Advance then
      playout_state := Descriptor;
      playout_number := 0;
      playout_ais := !accepted[0];
      playout_slot := 0;
      accepted[0] := false;
      ready[0] := false;
      if span > 0 then
        span := span - 1;
      endif;
      move_base(1);
    endif;

    -- register writes
    switch register
    case Disable:
      enabled := false;
      started := false;
      undefine depth;
      for s: slot_t do
        if accepted[s] & ready[s] then
          stale[s] := true;
        endif;
        accepted[s] := false;
        ready[s] := false;
      endfor;
      span := 0;
      flushing := exists s: slot_t do stale[s] endexists;
    case EnableOne:
      enabled := true;
      depth := 1;
    case EnableTwo:
      enabled := true;
      depth := 2;
    case NoWrite:
    endswitch;
  end;
endruleset;

-- Ownership

function owners(p: segment_t): 0..SLOT_COUNT+3;
var result: 0..SLOT_COUNT+3;
begin
  result := 0;
  if free[p] then
    result := result + 1;
  endif;
  if writes[p].active then
    result := result + 1;
  endif;
  for s: slot_t do
    if (ready[s] | stale[s]) & descriptor[s].segment = p then
      result := result + 1;
    endif;
  endfor;
  if playout_state = Descriptor & !playout_ais
     & !isundefined(descriptor[playout_slot].segment) then
    if descriptor[playout_slot].segment = p then
      result := result + 1;
    endif;
  endif;
  if playout_state = Payload & playout_segment = p then
    result := result + 1;
  endif;
  return result;
end;

invariant "every segment has exactly one owner"
  forall p: segment_t do
    owners(p) = 1
  endforall;

invariant "a slot waiting for its write has one in flight"
  forall s: slot_t do
    (accepted[s] & !ready[s])
    -> exists p: segment_t do
         writes[p].active & writes[p].slot = s & writes[p].number = s
       endexists
  endforall;

invariant "slot bits agree"
  forall s: slot_t do
    (ready[s] -> accepted[s])
    & (stale[s] -> !accepted[s])
    & (!enabled -> !accepted[s])
  endforall;

-- Data

invariant "a ready slot holds its own number"
  forall s: slot_t do
    ready[s] -> (descriptor[s].number = s & payload[descriptor[s].segment] = s)
  endforall;

invariant "a write carries its packet"
  forall p: segment_t do
    writes[p].active -> payload[p] = writes[p].number
  endforall;

invariant "the span register matches the window"
  span = derived_span();
