-- ============================================================================
-- hme_messages.m   Message model of sequencer, banks and frame clear
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  CU_MOD          : 8;      -- CU number modulus (256 in the design)
  HALF            : 4;      -- release window, CU_MOD / 2
  CUS_PER_FRAME   : 2;
  POSITIONS       : 8;      -- CUs in one lap of the sources
  FRAMES          : 4;      -- POSITIONS / CUS_PER_FRAME
  BLOCKS_MAX      : 2;      -- blocks in one CU
  LANES           : 2;      -- probe lanes in one bundle
  BANKS           : 2;
  DEPTH           : 2;      -- probe queue and result FIFO of a bank
  EXPECT_DEPTH    : 6;      -- held lanes, queue and FIFO of a bank
  MAX_LEAD        : 3;      -- CUs in flight, CU_MOD / 2 - 1
  RESETS          : 1;

  -- Sources: a CU's blocks follow its bundles unless RECON_MAY_LEAD is set.
  RECON_MAY_LEAD            : false;

  -- Earlier rule sets. Each switch restores one rule as first written.
  FAULT_NO_FRONT_RELOAD     : false;
  FAULT_CLEAR_OVERTAKES     : false;
  FAULT_DISABLE_HANG        : false;
  FAULT_START_WAITS_CLEAR   : false;
  FAULT_RESET_FRONT_ZERO    : false;
  FAULT_NO_BLOCK_CLEAR      : false;
  FAULT_ENABLE_FORGETS      : false;
  FAULT_FRONT_WAITS_BUNDLE  : false;
  FAULT_START_WAITS_RELEASE : false;

  -- The first two switches restart the CU numbers in every frame, and with
  -- them the start block waits for the clear as the plan first had it.
  CU_RESTART                : FAULT_NO_FRONT_RELOAD | FAULT_CLEAR_OVERTAKES;

-- ============================================================================
-- Types
-- ============================================================================

type
  cu_t      : 0..CU_MOD-1;
  pos_t     : 0..POSITIONS-1;
  frame_t   : 0..FRAMES-1;
  block_t   : 0..BLOCKS_MAX-1;
  count_t   : 0..BLOCKS_MAX;
  lane_t    : 0..LANES-1;
  lanes_t   : 0..LANES;
  lead_t    : -MAX_LEAD..MAX_LEAD;
  reset_t   : 0..RESETS;
  bank_t    : scalarset(BANKS);

  block_r : record
    pos     : pos_t;
    last    : boolean;
    start   : boolean;
  end;

  bundle_r : record
    pos     : pos_t;
    start   : boolean;
    lanes   : lanes_t;
    bank    : array [lane_t] of bank_t;
  end;

  probe_r : record
    pos     : pos_t;
    lane    : lane_t;
    exempt  : boolean;      -- released with the front unknown
  end;

  queue_r : record
    count   : 0..DEPTH;
    entry   : array [0..DEPTH-1] of probe_r;
  end;

  expect_r : record
    count   : 0..EXPECT_DEPTH;
    entry   : array [0..EXPECT_DEPTH-1] of probe_r;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- sources and result sink
  recon_pos         : pos_t;
  recon_block       : block_t;
  probe_pos         : pos_t;
  lead              : lead_t;
  resets_left       : reset_t;
  expect            : array [bank_t] of expect_r;

  -- ring node
  ring_enable       : boolean;
  transfer_busy     : boolean;

  -- software that has cleared enable and waits for idle
  waiting_idle      : boolean;

  -- sequencer
  enabled           : boolean;
  enable_stored     : boolean;
  bist_running      : boolean;
  front_known       : boolean;
  front             : cu_t;
  released_known    : boolean;
  released_cu       : cu_t;
  cleared           : boolean;      -- start rule of the plan only
  recon_full        : boolean;
  recon_reg         : block_r;
  held_full         : boolean;
  held              : bundle_r;

  -- crossbar and banks
  queue             : array [bank_t] of queue_r;
  fifo              : array [bank_t] of queue_r;

  -- table contents, one entry count per CU, and reference counts
  table             : array [pos_t] of count_t;
  table_frame_known : boolean;
  table_frame       : frame_t;
  accepted          : array [pos_t] of count_t;
  complete          : array [pos_t] of boolean;
  live              : array [frame_t] of boolean;
  probe_frame_known : boolean;
  probe_frame       : frame_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function cu_of(p: pos_t): cu_t;
begin
  if CU_RESTART then
    return p % CUS_PER_FRAME;
  endif;
  return p % CU_MOD;
end;

function frame_of(p: pos_t): frame_t;
begin
  return p / CUS_PER_FRAME;
end;

function front_reached(k: cu_t): boolean;
begin
  return (front + CU_MOD + 1 - k) % CU_MOD < HALF;
end;

-- A start block of CU k passes once a bundle of CU k or later has been
-- released since the reset, or a bundle is held that is later than the
-- start bundle of CU k. The second case covers a start bundle lost in a
-- reset.
function start_may_pass(): boolean;
var
  k : cu_t;
begin
  if FAULT_START_WAITS_CLEAR | CU_RESTART then
    return cleared;
  endif;
  k := cu_of(recon_reg.pos);
  if held_full & !FAULT_START_WAITS_RELEASE then
    if (cu_of(held.pos) + CU_MOD - k) % CU_MOD < HALF
       & !(cu_of(held.pos) = k & held.start) then
      return true;
    endif;
  endif;
  if !released_known then
    return false;
  endif;
  return (released_cu + CU_MOD - k) % CU_MOD < HALF;
end;

function outstanding(): boolean;
begin
  for b: bank_t do
    if queue[b].count > 0 | fifo[b].count > 0 then
      return true;
    endif;
  endfor;
  return false;
end;

function start_block_held(): boolean;
begin
  return recon_full & recon_reg.start & !start_may_pass();
end;

function idle(): boolean;
begin
  return !enabled & !bist_running & !held_full & !outstanding()
         & (!recon_full | start_block_held());
end;

function probe_open(): boolean;
begin
  return enabled & !bist_running & !held_full;
end;

function recon_open(): boolean;
begin
  if bist_running | recon_full then
    return false;
  endif;
  if FAULT_DISABLE_HANG then
    return enabled;
  endif;
  return enabled | held_full;
end;

function room_for(n: bundle_r): boolean;
var
  lanes : 0..LANES;
begin
  for b: bank_t do
    lanes := 0;
    for i: lane_t do
      if i < n.lanes then
        if n.bank[i] = b then
          lanes := lanes + 1;
        endif;
      endif;
    endfor;
    if queue[b].count + lanes > DEPTH then
      return false;
    endif;
  endfor;
  return true;
end;

-- With CU numbers restarting, the front cannot hold the clear back. The
-- FAULT_NO_FRONT_RELOAD run therefore holds it until the old frame is
-- dispatched, so that only the missing reload is left to find.
function old_frame_dispatched(): boolean;
begin
  return lead <= 1
         & (!recon_full | frame_of(recon_reg.pos) = frame_of(held.pos));
end;

function release_ready(): boolean;
var
  front_ok : boolean;
begin
  front_ok := !front_known | front_reached(cu_of(held.pos));
  if !room_for(held) then
    return false;
  endif;
  if held.start & FAULT_NO_FRONT_RELOAD then
    return !outstanding() & old_frame_dispatched();
  endif;
  if held.start then
    return front_ok & !outstanding();
  endif;
  return front_ok;
end;

-- ============================================================================
-- Queues
-- ============================================================================

procedure push(var q: queue_r; p: probe_r);
begin
  if q.count = DEPTH then
    error "bank queue overflow";
  endif;
  q.entry[q.count] := p;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_r);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure expect_push(var q: expect_r; p: probe_r);
begin
  assert q.count < EXPECT_DEPTH "expected result list overflow";
  q.entry[q.count] := p;
  q.count := q.count + 1;
end;

procedure expect_pop(var q: expect_r);
begin
  for i := 0 to EXPECT_DEPTH - 2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- ============================================================================
-- Table
-- ============================================================================

procedure empty_table();
begin
  for c: pos_t do
    table[c] := 0;
  endfor;
  table_frame_known := false;
  undefine table_frame;
end;

-- A block still held at the recon input survives BIST.
procedure forget_inserts();
begin
  for c: pos_t do
    accepted[c] := 0;
  endfor;
  if recon_full then
    accepted[recon_reg.pos] := 1;
  endif;
end;

function table_empty(): boolean;
begin
  for c: pos_t do
    if table[c] > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

procedure frame_clear(f: frame_t; ordered: boolean);
begin
  empty_table();
  if ordered then
    table_frame_known := true;
    table_frame := f;
  endif;
  cleared := true;
end;

procedure insert(p: pos_t);
begin
  if bist_running then
    error "insert reaches a bank during BIST";
  endif;
  if table_frame_known & table_frame != frame_of(p) then
    error "insert and frame clear out of order";
  endif;
  if table[p] = BLOCKS_MAX then
    error "more inserts than blocks";
  endif;
  table[p] := table[p] + 1;
end;

-- A probe of CU k sees every insert of the earlier CUs of its frame made
-- since the last reset or BIST, and no entry of another frame. A frame that
-- was cut by a reset is checked only for entries of other frames, and the
-- first bundle after a reset, released with the front unknown, not at all.
procedure check_probe(q: probe_r);
var
  f     : frame_t;
  c     : pos_t;
begin
  if q.exempt then
    return;
  endif;
  f := frame_of(q.pos);
  for d: pos_t do
    if table[d] > 0 & frame_of(d) != f then
      error "probe sees an entry of another frame";
    endif;
  endfor;
  if !live[f] then
    return;
  endif;
  for i := 0 to CUS_PER_FRAME - 1 do
    c := f * CUS_PER_FRAME + i;
    if c < q.pos then
      if !complete[c] | table[c] != accepted[c] then
        error "probe misses an insert of an earlier CU";
      endif;
    endif;
  endfor;
end;

-- ============================================================================
-- Enable and reset
-- ============================================================================

-- Enable keeps the front and the newest released CU. Forgetting them lets
-- the next bundle load a front that the recon blocks have already passed.
procedure apply_enable(e: boolean);
begin
  if e & !enabled & FAULT_ENABLE_FORGETS then
    front_known := false;
    undefine front;
    released_known := false;
    undefine released_cu;
  endif;
  enabled := e;
end;

procedure core_reset();
begin
  enabled := false;
  enable_stored := false;
  bist_running := false;
  transfer_busy := true;
  if FAULT_RESET_FRONT_ZERO then
    front_known := true;
    front := 0;
  else
    front_known := false;
    undefine front;
  endif;
  released_known := false;
  undefine released_cu;
  cleared := false;
  recon_full := false;
  undefine recon_reg;
  held_full := false;
  undefine held;
  for b: bank_t do
    undefine queue[b];
    queue[b].count := 0;
    undefine fifo[b];
    fifo[b].count := 0;
    undefine expect[b];
    expect[b].count := 0;
  endfor;
  empty_table();
  forget_inserts();
  for g: frame_t do
    live[g] := false;
  endfor;
  probe_frame_known := false;
  undefine probe_frame;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "power on"
begin
  recon_pos := 0;
  recon_block := 0;
  probe_pos := 0;
  lead := 0;
  resets_left := RESETS;
  ring_enable := false;
  waiting_idle := false;
  for c: pos_t do
    complete[c] := false;
  endfor;
  core_reset();
end;

-- ============================================================================
-- Recon source
-- ============================================================================

ruleset last: boolean do
  rule "recon block accepted"
    recon_open()
    & (last | recon_block < BLOCKS_MAX - 1)
    & (RECON_MAY_LEAD & lead > -MAX_LEAD | !RECON_MAY_LEAD & lead >= 1)
  ==>
  var
    now : frame_t;
    old : frame_t;
  begin
    recon_full := true;
    recon_reg.pos := recon_pos;
    recon_reg.last := last;
    recon_reg.start := recon_block = 0 & recon_pos % CUS_PER_FRAME = 0;

    -- A frame is live when its start block is not older than the newest
    -- start bundle accepted since the reset.
    if recon_reg.start then
      now := frame_of(recon_pos);
      old := (now + 2) % FRAMES;
      for i := 0 to CUS_PER_FRAME - 1 do
        accepted[old * CUS_PER_FRAME + i] := 0;
        complete[old * CUS_PER_FRAME + i] := false;
      endfor;
      live[old] := false;
      live[now] := !probe_frame_known
                   | (now + FRAMES - probe_frame) % FRAMES < FRAMES / 2;
    endif;

    if recon_block = 0 then
      accepted[recon_pos] := 0;
      complete[recon_pos] := false;
    endif;
    if live[frame_of(recon_pos)] then
      accepted[recon_pos] := accepted[recon_pos] + 1;
    endif;

    if last then
      complete[recon_pos] := true;
      recon_pos := (recon_pos + 1) % POSITIONS;
      recon_block := 0;
      lead := lead - 1;
    else
      recon_block := recon_block + 1;
    endif;
  end;
endruleset;

-- ============================================================================
-- Probe source
-- ============================================================================

ruleset lanes: lanes_t; first: bank_t; second: bank_t do
  rule "bundle accepted"
    probe_open()
    & lead < MAX_LEAD
    & (lanes > 0 | probe_pos % CUS_PER_FRAME = 0)
    & (lanes = LANES | first = second)
  ==>
  var
    p : probe_r;
  begin
    held_full := true;
    held.pos := probe_pos;
    held.start := probe_pos % CUS_PER_FRAME = 0;
    held.lanes := lanes;
    undefine held.bank;
    if lanes >= 1 then
      held.bank[0] := first;
    endif;
    if lanes >= 2 then
      held.bank[1] := second;
    endif;
    for i: lane_t do
      if i < lanes then
        p.pos := probe_pos;
        p.lane := i;
        p.exempt := false;
        expect_push(expect[held.bank[i]], p);
      endif;
    endfor;
    if held.start then
      probe_frame_known := true;
      probe_frame := frame_of(probe_pos);
    endif;
    probe_pos := (probe_pos + 1) % POSITIONS;
    lead := lead + 1;
  end;
endruleset;

-- ============================================================================
-- Result sink
-- ============================================================================

ruleset b: bank_t do
  rule "result delivered"
    fifo[b].count > 0
  ==>
  begin
    if expect[b].count = 0 then
      error "result that no probe asked for";
    endif;
    if expect[b].entry[0].pos != fifo[b].entry[0].pos
       | expect[b].entry[0].lane != fifo[b].entry[0].lane then
      error "result out of probe order";
    endif;
    expect_pop(expect[b]);
    pop(fifo[b]);
  end;
endruleset;

-- ============================================================================
-- CSR ring
-- ============================================================================

-- Writes reach the core in the order they are made, so each is one step.
rule "enable written"
  !transfer_busy & !waiting_idle
==>
begin
  ring_enable := !ring_enable;
  enable_stored := ring_enable;
  if !bist_running then
    apply_enable(enable_stored);
  endif;
end;

rule "enable cleared, idle awaited"
  !transfer_busy & !waiting_idle & ring_enable
==>
begin
  ring_enable := false;
  enable_stored := false;
  if !bist_running then
    apply_enable(false);
  endif;
  waiting_idle := true;
end;

rule "idle seen"
  waiting_idle & idle()
==>
begin
  waiting_idle := false;
end;

rule "settings resent after reset"
  transfer_busy
==>
begin
  transfer_busy := false;
  enable_stored := ring_enable;
  if !bist_running then
    apply_enable(enable_stored);
  endif;
end;

rule "BIST start written"
  true
==>
begin
  if idle() then
    bist_running := true;
  endif;
end;

rule "BIST ends"
  bist_running
==>
begin
  bist_running := false;
  empty_table();
  forget_inserts();
  apply_enable(enable_stored);
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

-- ============================================================================
-- Sequencer
-- ============================================================================

rule "recon block dispatched"
  recon_full & (!recon_reg.start | start_may_pass())
==>
begin
  -- After a reset the table can hold blocks of the previous frame, and the
  -- start bundle with its clear may have been lost, so the start block
  -- clears a table that is not empty.
  if recon_reg.start & !FAULT_NO_BLOCK_CLEAR then
    if !table_empty() then
      frame_clear(frame_of(recon_reg.pos), true);
    endif;
    table_frame_known := true;
    table_frame := frame_of(recon_reg.pos);
  endif;

  insert(recon_reg.pos);
  if recon_reg.last & (front_known | !FAULT_FRONT_WAITS_BUNDLE) then
    front := cu_of(recon_reg.pos);
    front_known := true;
  endif;
  if recon_reg.start & (FAULT_START_WAITS_CLEAR | CU_RESTART) then
    cleared := false;
  endif;
  recon_full := false;
  undefine recon_reg;
end;

rule "bundle released"
  held_full & release_ready()
==>
var
  p      : probe_r;
  exempt : boolean;
begin
  if bist_running then
    error "bundle released during BIST";
  endif;
  exempt := !front_known;

  if held.start then
    if outstanding() then
      error "frame clear overtakes a probe of the old frame";
    endif;
    frame_clear(frame_of(held.pos), front_known);
  endif;

  if FAULT_NO_FRONT_RELOAD then
    if !front_known then
      front := (cu_of(held.pos) + CU_MOD - 1) % CU_MOD;
      front_known := true;
    endif;
  elsif held.start | !front_known then
    front := (cu_of(held.pos) + CU_MOD - 1) % CU_MOD;
    front_known := true;
  endif;

  released_known := true;
  released_cu := cu_of(held.pos);

  for i: lane_t do
    if i < held.lanes then
      p.pos := held.pos;
      p.lane := i;
      p.exempt := exempt;
      push(queue[held.bank[i]], p);
    endif;
  endfor;
  held_full := false;
  undefine held;
end;

-- ============================================================================
-- Banks
-- ============================================================================

ruleset b: bank_t do
  rule "probe reads its bank"
    queue[b].count > 0 & fifo[b].count < DEPTH
  ==>
  begin
    if bist_running then
      error "probe reaches a bank during BIST";
    endif;
    check_probe(queue[b].entry[0]);
    push(fifo[b], queue[b].entry[0]);
    pop(queue[b]);
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "BIST runs only on an empty engine"
  bist_running -> (!held_full & !outstanding() & !enabled);

-- From every state, every accepted bundle and block can complete and the
-- engine can stop with nothing held. A reset ends every wait, so this is
-- checked once the reset is spent.
liveness "traffic completes and the engine reaches idle"
  resets_left > 0 | idle() & !recon_full;

liveness "disable reaches idle without a further enable"
  resets_left > 0 | !waiting_idle;

cover "BIST runs"
  bist_running;

cover "start block and start bundle wait together"
  recon_full & recon_reg.start & held_full & held.start;

cover "engine disabled with a bundle held"
  !enabled & held_full & !bist_running;

cover "probes of two bundles queued in one bank"
  exists b: bank_t do
    queue[b].count = DEPTH & queue[b].entry[0].pos != queue[b].entry[1].pos
  endexists;

cover "probe released with the front unknown"
  exists b: bank_t do
    queue[b].count > 0 & queue[b].entry[0].exempt
  endexists;
