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
  BUNDLES_MAX     : 2;      -- bundles in one CU
  LANES           : 2;      -- probe lanes in one bundle
  BANKS           : 2;
  HOLD_SLOTS      : 1;      -- bundles in the sequencer, the oldest at release (8 in the design)
  DEPTH           : 2;      -- probe queue and result FIFO of a bank
  EXPECT_DEPTH    : HOLD_SLOTS * LANES + 2 * DEPTH;
  MAX_LEAD        : 2;      -- CUs in flight (127 in the design)
  RESETS          : 1;

  -- Sources: a CU's blocks follow the results of its bundles unless
  -- RECON_MAY_LEAD is set.
  RECON_MAY_LEAD            : false;

  -- Earlier rule sets. Each switch restores one rule as first written.
  FAULT_NO_FRONT_RELOAD     : false;
  FAULT_CLEAR_OVERTAKES     : false;
  FAULT_DISABLE_HANG        : false;
  FAULT_START_WAITS_CLEAR   : false;
  FAULT_RESET_FRONT_ZERO    : false;
  FAULT_NO_BLOCK_CLEAR      : false;
  FAULT_ENABLE_FORGETS      : false;
  FAULT_START_WAITS_RELEASE : false;
  FAULT_UNKNOWN_LOADS_FRONT : false;
  FAULT_FIRST_CU_WAITS      : false;
  FAULT_CUT_OWN_CU_ONLY     : false;
  FAULT_OLD_BLOCKS_INSERTED : false;
  FAULT_START_WAITS_BUNDLE  : false;

  -- The first two switches restart the CU numbers in every frame, and with
  -- them the start block waits for the clear as the plan first had it.
  CU_RESTART                : FAULT_NO_FRONT_RELOAD | FAULT_CLEAR_OVERTAKES;

  -- These rule sets were written when the first bundle released with the
  -- front unknown loaded it, and their faults need that load.
  UNKNOWN_LOADS_FRONT       : FAULT_UNKNOWN_LOADS_FRONT | FAULT_CLEAR_OVERTAKES
                              | FAULT_ENABLE_FORGETS;

-- ============================================================================
-- Types
-- ============================================================================

type
  cu_t      : 0..CU_MOD-1;
  pos_t     : 0..POSITIONS-1;
  frame_t   : 0..FRAMES-1;
  block_t   : 0..BLOCKS_MAX-1;
  count_t   : 0..BLOCKS_MAX;
  bundle_t  : 0..BUNDLES_MAX-1;
  lane_t    : 0..LANES-1;
  lanes_t   : 0..LANES;
  slot_t    : 0..HOLD_SLOTS-1;
  lead_t    : -MAX_LEAD..MAX_LEAD;
  reset_t   : 0..RESETS;
  bank_t    : scalarset(BANKS);

  -- A bundle of the first CU released with the front unknown can miss the
  -- CU before it. A bundle of a frame whose start bundle the reset discarded
  -- can match old-frame blocks.
  exemption_t : enum { ORDERED, UNKNOWN_FRONT, CUT_START, UNKNOWN_CUT };

  block_r : record
    pos     : pos_t;
    last    : boolean;
    start   : boolean;
  end;

  bundle_r : record
    pos     : pos_t;
    index   : bundle_t;
    start   : boolean;
    cut     : boolean;
    lanes   : lanes_t;
    bank    : array [lane_t] of bank_t;
  end;

  probe_r : record
    pos     : pos_t;
    index   : bundle_t;
    lane    : lane_t;
    exempt  : exemption_t;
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
  probe_bundle      : bundle_t;
  cut_start         : boolean;
  lead              : lead_t;
  resets_left       : reset_t;
  expect            : array [bank_t] of expect_r;

  -- mode decision that waits for the reconstruction of its bundles
  encoder_waiting   : boolean;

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
  unknown_released  : boolean;      -- FAULT_FIRST_CU_WAITS only
  released_known    : boolean;
  released_cu       : cu_t;
  bundle_seen       : boolean;
  first_cu          : cu_t;
  first_cu_cleared  : boolean;
  cleared           : boolean;      -- start rule of the plan only
  recon_full        : boolean;
  recon_reg         : block_r;
  stale_open        : boolean;
  stale_cu          : cu_t;
  hold_count        : 0..HOLD_SLOTS;
  hold              : array [slot_t] of bundle_r;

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
-- released since the reset, or the bundle waiting for release is later
-- than the start bundle of CU k, or no bundle has been accepted since the
-- reset. The second case lets traffic resume after a reset that lost the
-- start bundle, and the third lets a stream end after such a reset.
function start_may_pass(): boolean;
var
  k : cu_t;
begin
  if FAULT_START_WAITS_CLEAR | CU_RESTART then
    return cleared;
  endif;
  if !bundle_seen & !FAULT_START_WAITS_BUNDLE then
    return true;
  endif;
  k := cu_of(recon_reg.pos);
  if hold_count > 0 & !FAULT_START_WAITS_RELEASE then
    if (cu_of(hold[0].pos) + CU_MOD - k) % CU_MOD < HALF
       & !(cu_of(hold[0].pos) = k & hold[0].start) then
      return true;
    endif;
  endif;
  if !released_known then
    return false;
  endif;
  return (released_cu + CU_MOD - k) % CU_MOD < HALF;
end;

-- A block of a CU before the CU of a clear sent with the front unknown
-- belongs to the old frame.
function recon_stale(): boolean;
begin
  return stale_open
         & (stale_cu + CU_MOD - 1 - cu_of(recon_reg.pos)) % CU_MOD < HALF;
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
  return !enabled & !bist_running & hold_count = 0 & !outstanding()
         & (!recon_full | start_block_held());
end;

function probe_open(): boolean;
begin
  return enabled & !bist_running & hold_count < HOLD_SLOTS;
end;

function recon_open(): boolean;
begin
  if bist_running | recon_full then
    return false;
  endif;
  if FAULT_DISABLE_HANG then
    return enabled;
  endif;
  return enabled | hold_count > 0;
end;

-- Every bundle since the reset is of the first CU exactly when the newest
-- one is, because bundles arrive in CU order.
function escape(): boolean;
var
  newest : cu_t;
begin
  if probe_bundle > 0 then
    newest := cu_of(probe_pos);
  else
    newest := cu_of((probe_pos + POSITIONS - 1) % POSITIONS);
  endif;
  return bundle_seen & newest = first_cu
         & (hold_count = HOLD_SLOTS | !enabled);
end;

-- Every bundle of a CU is answered before mode decision offers its blocks.
function answered(p: pos_t): boolean;
begin
  for i: slot_t do
    if i < hold_count & hold[i].pos = p then
      return false;
    endif;
  endfor;
  for b: bank_t do
    for i := 0 to EXPECT_DEPTH - 1 do
      if i < expect[b].count & expect[b].entry[i].pos = p then
        return false;
      endif;
    endfor;
  endfor;
  return true;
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
         & (!recon_full | frame_of(recon_reg.pos) = frame_of(hold[0].pos));
end;

function release_ready(): boolean;
var
  k        : cu_t;
  front_ok : boolean;
begin
  k := cu_of(hold[0].pos);
  if first_cu_cleared & k = first_cu then
    front_ok := true;
  elsif front_known then
    front_ok := front_reached(k);
  elsif FAULT_FIRST_CU_WAITS then
    front_ok := !unknown_released | escape();
  elsif UNKNOWN_LOADS_FRONT then
    front_ok := true;
  else
    front_ok := k = first_cu;
  endif;
  if !room_for(hold[0]) then
    return false;
  endif;
  if hold[0].start & FAULT_NO_FRONT_RELOAD then
    return !outstanding() & old_frame_dispatched();
  endif;
  if hold[0].start then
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

procedure hold_pop();
begin
  for i: slot_t do
    if i + 1 < hold_count then
      hold[i] := hold[i + 1];
    endif;
  endfor;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

-- ============================================================================
-- Front
-- ============================================================================

-- The first CU matters only while the front is unknown or its own clear
-- is open, so it is dropped after that to keep the states down.
procedure front_load(k: cu_t);
begin
  front := k;
  front_known := true;
  unknown_released := false;
  if !first_cu_cleared then
    undefine first_cu;
  endif;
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
-- since the last reset or BIST, and no entry of another frame. Inserts of
-- a frame that started before the reset are not checked, as the reset
-- emptied the table.
procedure check_probe(q: probe_r);
var
  f     : frame_t;
  c     : pos_t;
begin
  f := frame_of(q.pos);
  if q.exempt != CUT_START & q.exempt != UNKNOWN_CUT then
    for d: pos_t do
      if table[d] > 0 & frame_of(d) != f then
        error "probe sees an entry of another frame";
      endif;
    endfor;
  endif;
  if !live[f] then
    return;
  endif;
  for i := 0 to CUS_PER_FRAME - 1 do
    c := f * CUS_PER_FRAME + i;
    if c < q.pos
       & !(c + 1 = q.pos & (q.exempt = UNKNOWN_FRONT | q.exempt = UNKNOWN_CUT)) then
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
  -- frame whose start bundle is lost
  cut_start := false;
  for i: slot_t do
    if i < hold_count then
      if hold[i].start & frame_of(hold[i].pos) = frame_of(probe_pos)
         & (hold[i].pos = probe_pos | !FAULT_CUT_OWN_CU_ONLY) then
        cut_start := true;
      endif;
    endif;
  endfor;

  enabled := false;
  enable_stored := false;
  bist_running := false;
  transfer_busy := true;
  unknown_released := false;
  if FAULT_RESET_FRONT_ZERO then
    front_known := true;
    front := 0;
  else
    front_known := false;
    undefine front;
  endif;
  released_known := false;
  undefine released_cu;
  bundle_seen := false;
  undefine first_cu;
  first_cu_cleared := false;
  cleared := false;
  recon_full := false;
  undefine recon_reg;
  stale_open := false;
  undefine stale_cu;
  hold_count := 0;
  undefine hold;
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
  hold_count := 0;      -- read by the reset below
  recon_pos := 0;
  recon_block := 0;
  probe_pos := 0;
  probe_bundle := 0;
  lead := 0;
  resets_left := RESETS;
  encoder_waiting := false;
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
    & (RECON_MAY_LEAD & lead > -MAX_LEAD
       | !RECON_MAY_LEAD & lead >= 1 & answered(recon_pos))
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

-- A CU's blocks are offered once its bundles are answered, so the lead
-- counts a CU from its last bundle on.
ruleset lanes: lanes_t; first: bank_t; second: bank_t; last: boolean do
  rule "bundle accepted"
    probe_open()
    & !encoder_waiting
    & (probe_bundle > 0 | lead < MAX_LEAD)
    & (last | probe_bundle < BUNDLES_MAX - 1)
    & (lanes > 0 | probe_bundle = 0 & probe_pos % CUS_PER_FRAME = 0)
    & (lanes = LANES | first = second)
  ==>
  var
    p : probe_r;
    n : bundle_r;
  begin
    n.pos := probe_pos;
    n.index := probe_bundle;
    n.start := probe_bundle = 0 & probe_pos % CUS_PER_FRAME = 0;
    n.cut := cut_start;
    n.lanes := lanes;
    undefine n.bank;
    if lanes >= 1 then
      n.bank[0] := first;
    endif;
    if lanes >= 2 then
      n.bank[1] := second;
    endif;
    hold[hold_count] := n;
    hold_count := hold_count + 1;

    for i: lane_t do
      if i < lanes then
        p.pos := probe_pos;
        p.index := probe_bundle;
        p.lane := i;
        p.exempt := ORDERED;
        expect_push(expect[n.bank[i]], p);
      endif;
    endfor;

    if n.start then
      probe_frame_known := true;
      probe_frame := frame_of(probe_pos);
    endif;

    if !bundle_seen & !front_known then
      first_cu := cu_of(probe_pos);
    endif;
    bundle_seen := true;

    if last then
      if FAULT_CUT_OWN_CU_ONLY | (probe_pos + 1) % CUS_PER_FRAME = 0 then
        cut_start := false;
      endif;
      probe_pos := (probe_pos + 1) % POSITIONS;
      probe_bundle := 0;
      lead := lead + 1;
    else
      probe_bundle := probe_bundle + 1;
    endif;
  end;
endruleset;

-- Mode decision may stop after the last bundle of a CU and send no more
-- until every block of the CUs already sent has been dispatched. Software
-- leaves the engine enabled and writes nothing meanwhile, so that a disable
-- cannot end a wait that the engine would not end by itself. The wait is
-- only checked after the reset, so it starts only then. Restarting CU
-- numbers bring the start rule of FAULT_START_WAITS_CLEAR, whose deadlock
-- would hide the fault under test, so mode decision never stops in those
-- runs.
rule "encoder waits for reconstruction"
  !encoder_waiting & probe_bundle = 0 & resets_left = 0
  & ring_enable & !waiting_idle & !CU_RESTART
==>
begin
  encoder_waiting := true;
end;

rule "reconstruction seen"
  encoder_waiting & lead <= 0 & !recon_full
==>
begin
  encoder_waiting := false;
end;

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
       | expect[b].entry[0].index != fifo[b].entry[0].index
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
  !transfer_busy & !waiting_idle & !encoder_waiting
==>
begin
  ring_enable := !ring_enable;
  enable_stored := ring_enable;
  if !bist_running then
    apply_enable(enable_stored);
  endif;
end;

rule "enable cleared, idle awaited"
  !transfer_busy & !waiting_idle & ring_enable & !encoder_waiting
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
  !encoder_waiting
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

  -- end of the lost start bundle's exemption
  if recon_reg.start then
    if frame_of(probe_pos) = frame_of(recon_reg.pos) then
      cut_start := false;
    endif;
    for i: slot_t do
      if i < hold_count then
        if frame_of(hold[i].pos) = frame_of(recon_reg.pos) then
          hold[i].cut := false;
        endif;
      endif;
    endfor;
  endif;

  -- A block of the old frame updates the front but is not inserted.
  if !recon_stale() then
    stale_open := false;
    undefine stale_cu;
    insert(recon_reg.pos);
  endif;
  if recon_reg.last & first_cu_cleared then
    if cu_of(recon_reg.pos) = first_cu then
      first_cu_cleared := false;
    endif;
  endif;
  if recon_reg.last then
    front_load(cu_of(recon_reg.pos));
  endif;

  if recon_reg.start & (FAULT_START_WAITS_CLEAR | CU_RESTART) then
    cleared := false;
  endif;
  recon_full := false;
  undefine recon_reg;
end;

rule "bundle released"
  hold_count > 0 & release_ready()
==>
var
  p      : probe_r;
  exempt : exemption_t;
begin
  if bist_running then
    error "bundle released during BIST";
  endif;
  -- A clear sent with the front unknown can come ahead of the old frame's
  -- last blocks, which are then kept out of the table. The old rule set
  -- promised no order for such a clear, so its run checks data only.
  if hold[0].start then
    if outstanding() then
      error "frame clear overtakes a probe of the old frame";
    endif;
    frame_clear(frame_of(hold[0].pos), front_known | !FAULT_OLD_BLOCKS_INSERTED);
    first_cu_cleared := !front_known & !UNKNOWN_LOADS_FRONT & !FAULT_FIRST_CU_WAITS;
    if !front_known & !FAULT_OLD_BLOCKS_INSERTED then
      stale_open := true;
      stale_cu := cu_of(hold[0].pos);
    else
      stale_open := false;
      undefine stale_cu;
    endif;
  endif;

  -- exemption, after the clear
  if (front_known | first_cu_cleared) & hold[0].cut then
    exempt := CUT_START;
  elsif front_known | first_cu_cleared then
    exempt := ORDERED;
  elsif hold[0].cut then
    exempt := UNKNOWN_CUT;
  else
    exempt := UNKNOWN_FRONT;
  endif;

  if !front_known & UNKNOWN_LOADS_FRONT then
    front_load((cu_of(hold[0].pos) + CU_MOD - 1) % CU_MOD);
  elsif !front_known then
    unknown_released := FAULT_FIRST_CU_WAITS;
  elsif hold[0].start & !FAULT_NO_FRONT_RELOAD then
    front := (cu_of(hold[0].pos) + CU_MOD - 1) % CU_MOD;
  endif;

  released_known := true;
  released_cu := cu_of(hold[0].pos);

  for i: lane_t do
    if i < hold[0].lanes then
      p.pos := hold[0].pos;
      p.index := hold[0].index;
      p.lane := i;
      p.exempt := exempt;
      push(queue[hold[0].bank[i]], p);
    endif;
  endfor;
  hold_pop();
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
  bist_running -> (hold_count = 0 & !outstanding() & !enabled);

-- From every state, every accepted bundle and block can complete and the
-- engine can stop with nothing held. A reset ends every wait, so this is
-- checked once the reset is spent.
liveness "traffic completes and the engine reaches idle"
  resets_left > 0 | idle() & !recon_full;

liveness "disable reaches idle without a further enable"
  resets_left > 0 | !waiting_idle;

liveness "blocks complete without a further bundle"
  resets_left > 0 | !encoder_waiting;

cover "BIST runs"
  bist_running;

cover "start block and start bundle wait together"
  recon_full & recon_reg.start & hold_count > 0 & hold[0].start;

cover "engine disabled with a bundle held"
  !enabled & hold_count > 0 & !bist_running;

cover "probes of two bundles queued in one bank"
  exists b: bank_t do
    queue[b].count = DEPTH
    & (queue[b].entry[0].pos != queue[b].entry[1].pos
       | queue[b].entry[0].index != queue[b].entry[1].index)
  endexists;

cover "probe released with the front unknown"
  exists b: bank_t do
    queue[b].count > 0 & queue[b].entry[0].exempt = UNKNOWN_FRONT
  endexists;

cover "second bundle of the first CU released after its clear"
  first_cu_cleared & !front_known & hold_count = 0
  & exists b: bank_t do
      queue[b].count > 0 & queue[b].entry[0].index > 0
    endexists;

cover "old-frame block kept out of the table"
  recon_full & recon_stale();

cover "start block passes with no bundle since the reset"
  recon_full & recon_reg.start & !bundle_seen & resets_left = 0;
