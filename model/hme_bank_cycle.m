-- ============================================================================
-- hme_bank_cycle.m   Cycle model of one bank's insert and probe pipelines
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  BUCKETS         : 2;
  WAYS            : 2;
  POSITIONS       : 2;      -- block positions, as symbols
  STAGES          : 9;      -- input register to last sorter stage
  READ            : 1;      -- stage that holds the fill state and macro word
  COMPARE         : 3;      -- stage that compares and forwards
  FIFO_DEPTH      : 2;
  DRAIN_LIMIT     : 12;     -- edges to return every probe, exact bound

  -- Earlier pipelines. Each switch restores one rule as first written.
  FAULT_NO_FORWARD        : false;
  FAULT_STALL_AFTER_READ  : false;
  FAULT_CREDIT_NO_LATENCY : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  bucket_t  : scalarset(BUCKETS);
  pos_t     : scalarset(POSITIONS);
  way_t     : 0..WAYS-1;
  stage_t   : 0..STAGES-1;
  flight_t  : 0..STAGES+FIFO_DEPTH+1;
  ins_kind  : enum { NO_INSERT, INSERT, FRAME_CLEAR };

  -- pos is undefined while known is false (unwritten word or X)
  word_r : record
    known   : boolean;
    pos     : pos_t;
  end;

  fill_r : record
    ptr     : way_t;
    full    : boolean;
  end;

  insert_r : record
    kind    : ins_kind;
    bucket  : bucket_t;
    pos     : pos_t;
  end;

  beat_r : record
    valid   : boolean;
    bucket  : bucket_t;
  end;

  write_r : record
    valid   : boolean;
    bucket  : bucket_t;
    way     : way_t;
    pos     : pos_t;
  end;

  -- data fields are live from the read to the compare
  probe_r : record
    valid   : boolean;
    bucket  : bucket_t;
    fill    : fill_r;
    data    : array [way_t] of word_r;
    forward : write_r;
    expect_fill : fill_r;
    expect  : array [way_t] of pos_t;
  end;

  bank_r : record
    -- insert path
    ins_reg     : insert_r;
    fill        : array [bucket_t] of fill_r;
    write_reg   : write_r;
    macro       : array [bucket_t] of array [way_t] of word_r;

    -- probe path and result port
    stage       : array [stage_t] of probe_r;
    fifo_count  : 0..FIFO_DEPTH;
    res_valid   : boolean;

    -- link timing, ready of this cycle and of the two before
    prb_ready   : boolean;
    prb_ready_1 : boolean;
    prb_ready_2 : boolean;
    res_ready_1 : boolean;

    -- reference table of the inserts that reached the bank at earlier edges
    ref_fill    : array [bucket_t] of fill_r;
    ref_way     : array [bucket_t] of array [way_t] of pos_t;

    -- probes accepted and not yet returned
    in_flight   : flight_t;
  end;

var
  bank : bank_r;

-- ============================================================================
-- Helpers
-- ============================================================================

function valid_way(f: fill_r; w: way_t): boolean;
begin
  return f.full | w < f.ptr;
end;

procedure advance(var f: fill_r);
begin
  if f.ptr = WAYS - 1 then
    f.ptr := 0;
    f.full := true;
  else
    f.ptr := f.ptr + 1;
  endif;
end;

function probes_held(var st: bank_r): 0..STAGES;
var
  n : 0..STAGES;
begin
  n := 0;
  for s: stage_t do
    if st.stage[s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function empty(var st: bank_r): boolean;
begin
  return st.in_flight = 0 & st.fifo_count = 0 & probes_held(st) = 0
         & st.prb_ready;
end;

-- The compare uses only what the read captured, and nothing can change that
-- in the pipeline as specified, so the check runs at the read edge. The
-- stalling pipeline refreshes its forwarding entry and is checked at the
-- compare stage itself.
function compare_stage(): stage_t;
begin
  if FAULT_STALL_AFTER_READ then
    return COMPARE;
  endif;
  return READ;
end;

-- The last stage waits only in the stalling pipeline, when the FIFO is full.
function stalled(var st: bank_r): boolean;
begin
  return FAULT_STALL_AFTER_READ & st.stage[STAGES-1].valid
         & st.fifo_count = FIFO_DEPTH & !(st.res_ready_1 & st.fifo_count > 0);
end;

-- Room for every probe in flight and every beat still allowed to arrive.
function credit(var st: bank_r): boolean;
var
  promised : 0..2;
begin
  promised := 0;
  if !FAULT_CREDIT_NO_LATENCY then
    if st.prb_ready then
      promised := promised + 1;
    endif;
    if st.prb_ready_1 then
      promised := promised + 1;
    endif;
  endif;
  return st.fifo_count + probes_held(st) + promised + 1 <= FIFO_DEPTH;
end;

-- A probe beat may be sent only if ready was 1 two cycles earlier. The
-- stalling pipeline uses ready in the same cycle instead.
function may_send(var st: bank_r): boolean;
begin
  if FAULT_STALL_AFTER_READ then
    return !stalled(st);
  endif;
  return st.prb_ready_2;
end;

-- ============================================================================
-- Read and compare
-- ============================================================================

-- Read of the fill state and the macro word at the edge after the input
-- register. The word written at this same edge reads as X.
procedure read_bank(var st: bank_r; var p: probe_r);
begin
  p.fill := st.fill[p.bucket];
  for w: way_t do
    if st.write_reg.valid & st.write_reg.bucket = p.bucket
       & st.write_reg.way = w then
      p.data[w].known := false;
      undefine p.data[w].pos;
    else
      p.data[w] := st.macro[p.bucket][w];
    endif;
  endfor;
  if FAULT_NO_FORWARD then
    undefine p.forward;
    p.forward.valid := false;
  else
    p.forward := st.write_reg;
  endif;
  p.expect_fill := st.ref_fill[p.bucket];
  for w: way_t do
    if valid_way(st.ref_fill[p.bucket], w) then
      p.expect[w] := st.ref_way[p.bucket][w];
    endif;
  endfor;
end;

procedure compare(var p: probe_r);
var
  seen : word_r;
begin
  if p.fill.ptr != p.expect_fill.ptr | p.fill.full != p.expect_fill.full then
    error "probe sees the wrong fill state";
  endif;
  for w: way_t do
    if valid_way(p.fill, w) then
      if p.forward.valid & p.forward.bucket = p.bucket
         & p.forward.way = w then
        seen.known := true;
        seen.pos := p.forward.pos;
      else
        seen := p.data[w];
      endif;
      if !seen.known then
        error "probe reads an unknown value";
      endif;
      if seen.pos != p.expect[w] then
        error "probe sees the wrong entry";
      endif;
    endif;
  endfor;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

procedure edge(var st: bank_r; ins: insert_r; beat: beat_r; ready: boolean);
var
  stall     : boolean;
  idle      : probe_r;
  new_ready : boolean;
  moved     : probe_r;
begin
  undefine idle;
  idle.valid := false;
  stall := stalled(st);

  -- result port, taken by the receiver in every cycle it is valid
  if st.res_valid then
    if st.in_flight = 0 then
      error "result that no probe asked for";
    endif;
    st.in_flight := st.in_flight - 1;
  endif;
  st.res_valid := st.res_ready_1 & st.fifo_count > 0;
  if st.res_valid then
    st.fifo_count := st.fifo_count - 1;
  endif;
  st.res_ready_1 := ready;

  -- last stage into the result FIFO
  if st.stage[STAGES-1].valid & !stall then
    if st.fifo_count = FIFO_DEPTH then
      error "result FIFO overflow";
    endif;
    st.fifo_count := st.fifo_count + 1;
  endif;

  -- probe pipeline, with no stall between the read and the FIFO
  if stall then
    for s := READ to COMPARE - 1 do
      if st.stage[s].valid then
        st.stage[s].forward := st.write_reg;
      endif;
    endfor;
    if beat.valid then
      error "probe beat arrives at a stalled bank";
    endif;
  else
    for s := STAGES - 1 to 1 by -1 do
      moved := st.stage[s - 1];
      if s = READ & moved.valid then
        read_bank(st, moved);
      endif;
      if s = compare_stage() & moved.valid then
        compare(moved);
        undefine moved;
        moved.valid := true;
      endif;
      st.stage[s] := moved;
    endfor;
    st.stage[0] := idle;
    if beat.valid then
      st.stage[0].valid := true;
      st.stage[0].bucket := beat.bucket;
      st.in_flight := st.in_flight + 1;
    endif;
  endif;

  -- macro write, two edges after the insert reached the bank
  if st.write_reg.valid then
    st.macro[st.write_reg.bucket][st.write_reg.way].known := true;
    st.macro[st.write_reg.bucket][st.write_reg.way].pos := st.write_reg.pos;
  endif;

  -- fill state, write register and reference, one edge after it reached
  undefine st.write_reg;
  st.write_reg.valid := false;
  if st.ins_reg.kind = INSERT then
    st.write_reg.valid := true;
    st.write_reg.bucket := st.ins_reg.bucket;
    st.write_reg.way := st.fill[st.ins_reg.bucket].ptr;
    st.write_reg.pos := st.ins_reg.pos;
    advance(st.fill[st.ins_reg.bucket]);
    st.ref_way[st.ins_reg.bucket][st.ref_fill[st.ins_reg.bucket].ptr]
      := st.ins_reg.pos;
    advance(st.ref_fill[st.ins_reg.bucket]);
  elsif st.ins_reg.kind = FRAME_CLEAR then
    for b: bucket_t do
      st.fill[b].ptr := 0;
      st.fill[b].full := false;
      st.ref_fill[b].ptr := 0;
      st.ref_fill[b].full := false;
      undefine st.ref_way[b];
    endfor;
  endif;
  st.ins_reg := ins;

  -- probe credit with a ready latency of two cycles
  new_ready := FAULT_STALL_AFTER_READ | credit(st);
  st.prb_ready_2 := st.prb_ready_1;
  st.prb_ready_1 := st.prb_ready;
  st.prb_ready := new_ready;
end;

-- With no new probes and the receiver ready, every probe returns within
-- DRAIN_LIMIT edges and the bank offers ready again.
function drains(): boolean;
var
  st   : bank_r;
  ins  : insert_r;
  beat : beat_r;
begin
  st := bank;
  undefine ins;
  ins.kind := NO_INSERT;
  undefine beat;
  beat.valid := false;
  for i := 1 to DRAIN_LIMIT do
    if empty(st) then
      return true;
    endif;
    edge(st, ins, beat, true);
  endfor;
  return empty(st);
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine bank;
  bank.ins_reg.kind := NO_INSERT;
  for b: bucket_t do
    bank.fill[b].ptr := 0;
    bank.fill[b].full := false;
    bank.ref_fill[b].ptr := 0;
    bank.ref_fill[b].full := false;
    for w: way_t do
      bank.macro[b][w].known := false;
    endfor;
  endfor;
  bank.write_reg.valid := false;
  for s: stage_t do
    bank.stage[s].valid := false;
  endfor;
  bank.fifo_count := 0;
  bank.res_valid := false;
  bank.prb_ready := true;
  bank.prb_ready_1 := false;
  bank.prb_ready_2 := false;
  bank.res_ready_1 := false;
  bank.in_flight := 0;
end;

-- ============================================================================
-- Edges with every input pattern
-- ============================================================================

ruleset b: bucket_t; p: pos_t; ready: boolean do
  rule "insert"
    true
  ==>
  var
    ins  : insert_r;
    beat : beat_r;
  begin
    ins.kind := INSERT;
    ins.bucket := b;
    ins.pos := p;
    undefine beat;
    beat.valid := false;
    edge(bank, ins, beat, ready);
  end;
endruleset;

ruleset b: bucket_t; p: pos_t; q: bucket_t; ready: boolean do
  rule "insert and probe"
    may_send(bank)
  ==>
  var
    ins  : insert_r;
    beat : beat_r;
  begin
    ins.kind := INSERT;
    ins.bucket := b;
    ins.pos := p;
    beat.valid := true;
    beat.bucket := q;
    edge(bank, ins, beat, ready);
  end;
endruleset;

ruleset frame_clear: boolean; ready: boolean do
  rule "no insert"
    true
  ==>
  var
    ins  : insert_r;
    beat : beat_r;
  begin
    undefine ins;
    ins.kind := frame_clear ? FRAME_CLEAR : NO_INSERT;
    undefine beat;
    beat.valid := false;
    edge(bank, ins, beat, ready);
  end;
endruleset;

ruleset frame_clear: boolean; q: bucket_t; ready: boolean do
  rule "probe"
    may_send(bank)
  ==>
  var
    ins  : insert_r;
    beat : beat_r;
  begin
    undefine ins;
    ins.kind := frame_clear ? FRAME_CLEAR : NO_INSERT;
    beat.valid := true;
    beat.bucket := q;
    edge(bank, ins, beat, ready);
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "result FIFO and pipeline within the credit"
  FAULT_STALL_AFTER_READ
  | bank.fifo_count + probes_held(bank) <= FIFO_DEPTH;

invariant "every probe returns once the receiver is ready"
  drains();

cover "probe reads the word written at the same edge"
  bank.stage[0].valid & bank.write_reg.valid
  & bank.write_reg.bucket = bank.stage[0].bucket;

cover "probe reads right after a clear"
  bank.stage[0].valid & bank.ins_reg.kind = FRAME_CLEAR;

cover "result FIFO full with the receiver not ready"
  bank.fifo_count = FIFO_DEPTH & !bank.res_ready_1;

cover "full bucket"
  exists b: bucket_t do bank.fill[b].full endexists;
