.. ============================================================================
.. model.rst   Model checking of the ordering rules
.. ============================================================================

=====================================
Hash Match Engine: Ordering Models
=====================================

1 Models
========

The ordering rules of the engine (Hash Match Engine: Specification, sections
4 and 7, and Hash Match Engine: Interface, sections 4, 5 and 6.1) are checked
in two Murphi models before the sequencer and bank RTL are relied on. Both
run in rumur (v2025.02.02), whose C output is compiled with ``cc -O2 -mcx16``
and run with the threads set by ``MODEL_THREADS`` (4 unless given). ``make
model`` builds and runs both from
``model/model.mk`` under ``build/model/``. It fails on any error, on a cover
that is not hit and on a run that takes longer than 300 s.

The message model (``model/hme_messages.m``) holds the sequencer with its
front, the recon input with its start rule, the probe input with its held
bundles, the crossbar queues and banks as channels, the frame clear, the
old-frame window of the hash generator, the enable and idle logic, BIST start
and a core reset. A block is inserted in
the step in which it is dispatched, into one table that stands for every
bank, because the insert path has a fixed latency and is shorter than the
release path. Mode decision and reconstruction are modelled as two sources
that run through a cyclic stream of frames. After the reset, mode decision
may stop at the end of a CU and send nothing more until every block of the
CUs it has sent has been dispatched. Software may write ``enable`` and start
BIST at any time. A message that a state does not
expect (an insert or probe during BIST, an insert on the wrong side of a
clear, a result that no probe asked for or that comes out of order) is an
error.

The cycle model (``model/hme_bank_cycle.m``) holds one bank edge by edge:
the insert register, the fill state, the write register, the macro words
with X on a word written at the read edge, the forwarding capture at the
read, the pipeline from the input register to the last sorter stage, the
result FIFO, the result port and the probe credit. Both bank links use ready
with a latency of two cycles. The pipeline has no stall and no bypass other
than the forwarding entry. In every cycle the environment chooses an insert,
a clear or neither, a probe whenever the link allows one, and any value of
``res_ready``.

2 Sizes
=======

The message model runs at the sizes in the following table. The release
window and the in-flight limit are scaled from 256 and 127.

============================== ==========================================
Item                           Size
============================== ==========================================
CU numbers                     Modulo 8, release window 4
CUs in flight                  At most 3
Frames                         2 CUs each, 4 frames in one lap of 8 CUs
Blocks                         1 or 2 per CU, either may be the last
Bundles                        1 per CU (``BUNDLES_MAX``), 0 to 2 lanes
                               (0 only at a start)
Bundles in the sequencer       1 (``HOLD_SLOTS``, 8 in the design)
Banks                          2, symmetric
Probe queue, result FIFO       2 each per bank
Core resets                    1, at any state
Enable writes, BIST starts     Any number, at any state
============================== ==========================================

The faults of a CU with more than one bundle need ``BUNDLES_MAX=2``, and a
second bundle that waits for the front needs ``HOLD_SLOTS=2``. At that size
the message model does not finish within 300 s (section 4), so ``make
model`` runs one bundle per CU, and the runs of section 5 set the larger
size and stop at the first error. Decision 11 lets a bundle out only when a
CU has more bundles than the sequencer holds plus one, so its fault run
has three bundles per CU, one bundle held and one CU in flight.

The cycle model runs at the sizes in the following table.

============================== ==========================================
Item                           Size
============================== ==========================================
Buckets                        2, symmetric
Ways                           2, so a bucket fills and wraps
Block positions                2 symbols
Pipeline                       9 stages: input register, 2 read, compare,
                               2 filter and cost, 3 sorter
Result FIFO                    2 entries
Link ready latency             2 cycles on ``prb_`` and ``res_``
============================== ==========================================

Two position symbols are enough because the bank never looks at a position.
It only moves positions, so any wrong entry differs from the expected one
under some choice of the two symbols, and the model checker tries every
choice.

3 Properties
============

The properties checked are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Model
     - Property
     - Statement
   * - Messages
     - Data
     - A probe of CU ``k`` sees every insert of the earlier CUs of its own
       frame made since the last reset or BIST, and no entry of another
       frame. Bundles released with the front unknown are exempt (decisions
       7 and 11), and each released probe carries its exemption in the
       model's state.
   * - Messages
     - Order
     - Every insert of the old frame precedes the clear and every insert of
       the new frame follows it, also for a clear sent with the front
       unknown. Results leave each bank in the order the probes were
       accepted, lanes of a bundle in lane order.
   * - Messages
     - BIST
     - BIST runs only on an empty, disabled engine. No insert, probe or
       release meets it.
   * - Messages
     - Deadlock
     - From every state, every accepted bundle and block can complete and
       the engine can reach ``idle`` with nothing held. After ``enable`` is
       cleared, ``idle`` is reached with no further enable. After mode
       decision stops, every block of the CUs it has sent is dispatched
       with no further bundle. No state is stuck.
   * - Bank
     - Visibility
     - A probe that reaches the input register at edge ``t`` sees exactly
       the inserts that reached the bank at edge ``t-1`` or earlier, with
       their evictions, and never an X. A clear at edge ``c`` empties every
       bucket for probes from edge ``c+1``.
   * - Bank
     - Credit
     - The FIFO and the pipeline never hold more probes than the FIFO has
       entries, and the FIFO never overflows.
   * - Bank
     - Deadlock
     - From every state, under any earlier pattern of ``res_ready``, every
       probe returns within 12 edges once the receiver is ready, and the
       bank drives ``prb_ready`` again. Results are counted at the port, so
       none is lost or invented.

Deadlock freedom in the message model is checked as a rumur liveness
property (from every state some path reaches the goal). A reset would end
every wait, so the property is checked in the states after the one reset.
Every state without a reset is also reached after a reset in the start
state, so those states are checked as well. The bank's drain is
deterministic, so it is simulated from every state inside an invariant. The
limit of 12 edges is exact at this size, as 11 fails. Covers confirm that
BIST runs, that a start block and a start bundle wait together, that the
engine is disabled with a bundle held, that two bundles queue in one bank,
that a probe is released with the front unknown, that an old-frame block is
kept out of the table, that a start block passes with no bundle accepted
since the reset, that a probe reads the word written at the same edge, that
a probe reads right after a clear and that the result FIFO fills under
back-pressure.

4 Results
=========

The runs of ``make model`` gave the figures in the following table, with two
verifier threads (``MODEL_THREADS=2``) on a shared machine. Both models
report no error and hit every cover. The liveness check takes about two
thirds of the message model's time.

============== ============ ============ ===========
Model          States       Rules fired  Wall time
============== ============ ============ ===========
Messages       9,045,704    54,665,711   251 s
Bank cycle     894,543      13,653,300   235 s
============== ============ ============ ===========

The larger sizes of the message model did not finish within 300 s. The
following table gives the states explored when each run was stopped, with
``CUT_START_EXEMPT`` set in the runs of two bundles per CU.

=============================================== =============== =========
Sizes changed                                   States explored Stopped
=============================================== =============== =========
``BUNDLES_MAX=2 HOLD_SLOTS=2``                  45.6 million    298 s
``BUNDLES_MAX=2 HOLD_SLOTS=2 MAX_LEAD=2``       46.4 million    298 s
``BUNDLES_MAX=2``                               36.2 million    299 s
``HOLD_SLOTS=2``                                34.7 million    299 s
=============================================== =============== =========

No run in which decision 11 lets a bundle out has finished either. With
``BUNDLES_MAX=3 MAX_LEAD=1`` and one thread, 31.6 million states were
explored in 470 s, and with ``BLOCKS_MAX=1`` added, 35.5 million in 600 s.
The deadlock properties are therefore not checked in states where decision
11 lets a bundle out. The default run has the rule in place, but it never
fires there, and ``FAULT_NO_ESCAPE`` (section 5) shows the deadlock that the
rule removes.

5 Counterexamples
=================

Each rule as it was first written, and each reading of the specification that
the model had to decide between, is kept behind a constant that restores it.
A run with the constant set is made by
``make model-fault MODEL=NAME MODEL_SET="CONSTANT=true"``, with further
sizes in ``MODEL_SET`` where the table gives them, and keeps its trace in
``build/model/``. The figures below come from runs with one verifier thread
(``MODEL_THREADS=1``), which give the shortest trace of an error. A liveness
failure is reported after the whole state space, and its trace is not the
shortest. A step is one rule of the trace, the start state included. The
runs at ``BUNDLES_MAX=2`` also set ``CUT_START_EXEMPT`` so that the case of
section 5.1 does not come first. The message model gives the counterexamples
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Constant (finding)
     - Counterexample
     - Testbench case
   * - ``FAULT_UNKNOWN_LOADS_FRONT`` with ``BUNDLES_MAX=2 HOLD_SLOTS=2``
       (decision 1)
     - The first bundle released with the front unknown loads it with its
       CU less one. A core reset discards the start bundle of CU 0, and the
       start block of CU 0 is accepted after it. Both bundles of CU 1 are
       accepted, the first is released and loads 0, and the second is
       released at once against that front before CU 0 is inserted. "probe
       misses an insert of an earlier CU", 12 steps.
     - Core reset with the blocks of CU ``k-1`` still to come, then two
       bundles of CU ``k``. The second must wait for the last block of CU
       ``k-1`` and see it.
   * - ``FAULT_OLD_BLOCKS_INSERTED`` with ``BUNDLES_MAX=2 HOLD_SLOTS=2``
       (decision 12)
     - CU 0 is played in full and the bundle of CU 1 is held. A core reset
       discards it. The block of CU 1 is accepted, and the start bundle of
       CU 2 is released with the front unknown and clears. The block of
       CU 1 is inserted after the clear, and the second bundle of CU 2 is
       released against front 1 and matches it. "probe sees an entry of
       another frame", 15 steps.
     - Core reset with the old frame's last CU in reconstruction, then the
       new frame's start bundle and a second bundle of that CU. The second
       bundle may not match the old block.
   * - ``FAULT_START_WAITS_BUNDLE`` (decision 13)
     - The start bundle of CU 0 is held when a core reset discards it, and
       mode decision stops after it. The start block of CU 0 waits for a
       bundle that never comes. "blocks complete without a further bundle"
       and "traffic completes and the engine reaches idle" fail, after the
       whole state space (8,923,274 states). The trace has 50 steps.
     - Core reset after a frame's last bundles, then that frame's blocks
       with no further bundle. Every block must be inserted.
   * - ``FAULT_NO_ESCAPE`` with ``BUNDLES_MAX=3 MAX_LEAD=1`` (decision 11)
     - After a core reset the start bundle of CU 0 is released with the
       front unknown and the second bundle of CU 0 waits for a last block.
       The third cannot be accepted, so the blocks of CU 0 are never
       offered, and ``enable`` is cleared. Deadlock, 8 steps.
     - Core reset, then more bundles of one CU than the sequencer holds,
       with and without a disable. The CU's blocks must then pass.
   * - ``FAULT_NO_FRONT_RELOAD`` with ``RESETS=0`` (DR-01)
     - CU numbers restart and the clear does not reload the front. Frame A
       ends with the front at its CU 1. The start bundle of frame B (CU 0)
       clears and is released, and the bundle of B's CU 1 tests the front
       (1) as reached and reads its bank before B's CU 0 is inserted.
       "probe misses an insert of an earlier CU", 19 steps.
     - Frame change after 100 and after 200 CUs, with the second bundle of
       the new frame offered before the first CU's blocks.
   * - ``FAULT_CLEAR_OVERTAKES`` (DR-13)
     - CU numbers restart. A core reset discards the bundle of A's CU 1
       while A's last block of CU 0 is still to come. B's start bundle
       (CU 0 again) is released with the front unknown and clears. A's block
       carries the same CU number as B's start CU, so it is not taken for an
       old-frame block and is inserted after the clear. "insert and frame
       clear out of order", 13 steps.
     - Start bundle offered while the old frame's last CU is in
       reconstruction. No probe of the new frame may match it.
   * - ``FAULT_DISABLE_HANG`` (DR-14)
     - Disable closes both inputs while the bundle of CU 1 waits for a last
       block. The front never becomes known and ``idle`` never sets.
       Deadlock, 9 steps.
     - Disable while a bundle waits for its front, blocks then offered.
       ``idle`` must set.
   * - ``FAULT_START_WAITS_CLEAR`` (DR-15)
     - A core reset discards the held start bundle of CU 0. The start block
       of CU 0 waits for a clear, and the start bundle of CU 2 waits for the
       front behind it. Deadlock, 14 steps.
     - Core reset while the frame's start bundle is held, then traffic of
       that frame resumes and must complete.
   * - ``FAULT_RESET_FRONT_ZERO`` (DR-02)
     - A core reset sets the front to 0 and discards the start bundle of
       CU 0. The bundle of CU 1 is released before CU 0 is inserted. "probe
       misses an insert of an earlier CU", 10 steps.
     - Core reset in mid-traffic, then a bundle in the first cycle after
       reset, at several CU numbers.
   * - ``FAULT_NO_BLOCK_CLEAR`` (decision 3)
     - A core reset discards the held start bundle of CU 2. After the reset
       the old frame's block of CU 1 is inserted, the bundle of CU 3 is
       accepted, and the start block of CU 2 passes without a clear. The
       bundle of CU 3 is released against front 2 and sees the entry of
       CU 1. "probe sees an entry of another frame", 19 steps.
     - Core reset at a frame change with the old frame's last CU still in
       reconstruction and the start bundle held. No later bundle may match
       an old block.
   * - ``FAULT_ENABLE_FORGETS`` (decision 4)
     - Enable sets the front unknown. After a core reset the bundle of CU 1
       waits, ``enable`` is cleared, the last block of CU 1 is dispatched
       (front 1) and ``enable`` is set. The bundle is released at once and
       loads the front with 0, behind the block already dispatched, and the
       start bundle of CU 2 waits for 1 forever. Deadlock, 19 steps.
     - Disable while a bundle waits, its blocks and the next CU's blocks
       arrive before the enable, then a frame change must go through.
   * - ``FAULT_FRONT_WAITS_BUNDLE`` (decision 1)
     - The front stays unknown until the first bundle. After a core reset
       the last block of CU 1 is dispatched before the bundle of CU 1 is
       released. The bundle then loads the front with 0, and the start
       bundle of CU 2 waits forever. Deadlock, 17 steps.
     - Core reset, then the last block of a CU before any bundle, then a
       frame change.
   * - ``FAULT_START_WAITS_RELEASE`` (decision 2)
     - A start block passes only on a released bundle. A core reset
       discards the start bundle of CU 2. The last block of CU 1 makes the
       front known, the bundle of CU 3 waits for the front to reach 2, and
       the start block of CU 2 waits for a released bundle. Deadlock, 18
       steps.
     - Core reset while a start bundle is held, then its start block and
       the next bundle. The start block must pass.
   * - ``RECON_MAY_LEAD`` (environment)
     - The first block of CU 0 is inserted before its bundle arrives. The
       start bundle of CU 0 then clears it, and the bundle of CU 1 misses
       it. "probe misses an insert of an earlier CU", 12 steps.
     - None. The testbench offers the blocks of a CU only after its
       bundles.

``FAULT_CLEAR_OVERTAKES``, ``FAULT_ENABLE_FORGETS`` and
``FAULT_FRONT_WAITS_BUNDLE`` were written when the first bundle released
with the front unknown loaded it, and each also restores that load. The
shortest trace of ``FAULT_DISABLE_HANG`` reads as follows, one line per
step with the fields that change. The first reset is the model's start of a
checked run and changes nothing.

::

   "core reset"                     resets_left:0
   "settings resent after reset"
   "enable written"                 enabled:true
   "bundle accepted", lanes: 0      hold[0].pos:0 hold[0].start:true
   "bundle released"                unknown_released:true released_cu:0
   "bundle accepted", lanes: 1      hold[0].pos:1 hold[0].start:false
   "encoder waits for reconstruction"
   "enable cleared, idle awaited"   enabled:false
   deadlock

The bank cycle model gives the counterexamples in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Constant (finding)
     - Counterexample
     - Testbench case
   * - ``FAULT_NO_FORWARD``
     - Two inserts to one bucket reach the bank at edges 1 and 2 and a
       probe at edge 3. At the read (edge 4) the fill state shows both ways,
       and the second is being written. "probe reads an unknown value", 5
       steps.
     - Insert and probe to one full bucket one cycle apart.
   * - ``FAULT_STALL_AFTER_READ`` with ``STAGES=4 FIFO_DEPTH=1`` (DR-07)
     - The pipeline stalls on a full FIFO and the forwarding entry follows
       the write register while the probe waits. The probe read X for a way
       being written, the write completes during the stall, and the compare
       finds X. "probe reads an unknown value", 7 steps.
     - Insert and probe to one bucket one cycle apart with ``res_ready``
       held low and the FIFO full.
   * - ``FAULT_CREDIT_NO_LATENCY``
     - The credit counts the FIFO and the pipeline but not the beats that
       the two previous ready cycles still allow. Three probes arrive in
       consecutive cycles against a FIFO of two. The credit invariant fails
       in 7 steps, and the FIFO overflows later in the same run.
     - ``res_ready`` low and a probe in every allowed cycle. The FIFO may
       never overflow.

5.1 Start bundle lost in a reset
--------------------------------

With ``BUNDLES_MAX=2 HOLD_SLOTS=2`` and no constant set, the message model
fails the data property in 15 steps (2,194,807 states). A core reset comes
after the start bundle of a frame's first CU (CU 2) has been accepted and
before its second bundle. The start bundle is lost, and its clear never
comes. The old frame's last block (CU 1) is inserted after the reset, which
makes the front known at 1. The second bundle of CU 2 is neither the first
release nor one let out by decision 11, so it is released against that front
and matches the block of CU 1. The start block's own clear (decision 3)
would remove it, but that block follows every bundle of its CU. The trace,
with the fields that change, reads as follows.

::

   "settings resent after reset"
   "enable written"                 enabled:true
   "bundle accepted", lanes: 0      hold[0].pos:0 hold[0].start:true
   "recon block accepted", last     recon_reg.pos:0
   "bundle accepted", lanes: 1      hold[1].pos:1
   "bundle released"                unknown_released:true released_cu:0
   "bundle accepted", lanes: 0      hold[1].pos:2 hold[1].index:0 start
   "core reset"                     hold_count:0
   "settings resent after reset"    enabled:true
   "recon block accepted", last     recon_reg.pos:1
   "bundle accepted", lanes: 1      hold[0].pos:2 hold[0].index:1
   "recon block dispatched"         front_known:true front:1 table[1]:1
   "bundle released"                released_cu:2 exempt:ORDERED
   "probe reads its bank"           probe sees an entry of another frame

After the reset the engine sees a block of CU 1 and a bundle of CU 2
without the start flag, exactly as in a stream that continues across the
reset, where the bundle must see that block (decision 7). No rule at the
ports can tell the two apart, so the specification (section 4.1) exempts
the bundles of CU ``k`` that follow a reset which discarded the start
bundle of CU ``k``, until the start block's own clear (decision 14).
``CUT_START_EXEMPT`` states that exemption in the data check. It is not
set by ``make model``, whose single bundle per CU never meets the case, and
every run of two bundles per CU sets it.

6 Decisions
===========

The specification left the following points open or stated them in a way
that the models found to fail. Each was decided as below and is kept in the
models. The specification (sections 4.1, 4.3 and 4.4) and the interface
document (sections 2.2, 4.2 and 4.3) state them, and the sequencer and hash
generator implement items 1 to 4 and 11 to 13.

1. The front becomes known at the first last block dispatched after a core
   reset. A bundle released with the front unknown leaves it unknown, and
   once the front is known only a start bundle loads it.
2. A start block of CU ``k`` passes once a bundle of CU ``k`` or later has
   been released since the last core reset, once the bundle waiting for
   release is later than the start bundle of CU ``k``, or while no bundle
   has been accepted since the reset (decision 13). The second case lets
   traffic resume when a reset has discarded the start bundle.
3. A start block that finds an entry in the table dispatches a clear ahead
   of itself. This removes old-frame blocks inserted after a reset, whose
   start bundle may have been lost or cleared ahead of them. In normal
   operation the table is empty at the start block, so this clear never
   happens.
4. Setting ``enable`` changes neither the front nor the newest released CU.
   CU numbers run on across a disable, BIST and enable as they do across
   frames. A stream that starts again at another CU number needs a core
   reset.
5. The blocks of a CU are offered only after its bundles have been accepted,
   as reconstruction follows mode decision. A CU is in flight from the
   acceptance of the first bundle of its own or of any later CU to the
   acceptance of its last block, and at most 127 CUs are in flight (3 in
   the model).
6. The order of inserts and clear holds for every clear. Old-frame blocks
   that follow a clear sent with the front unknown stay out of the table
   (decision 12). Where a reset lost the start bundle, old-frame blocks
   inserted after the reset are removed by the start block's own clear
   (decision 3).
7. The first bundle released with the front unknown, which happens only
   after a core reset, is released at once (after its clear when it is a
   start bundle) and has no visibility guarantee. It may miss the CU before
   it, and at a frame change it may match entries of the old frame. While
   the front stays unknown, every later bundle waits for the first last
   block, and then a bundle of CU ``k`` waits for the front to reach
   ``k-1``. Apart from decisions 11 and 14, every
   later bundle is fully ordered, and until the next frame start it sees
   only inserts made since the reset.
8. BIST empties the table, so a frame that continues after BIST has lost
   the entries of its earlier CUs. A start block held at the recon input
   survives BIST and is inserted after it.
9. The bank raises ``prb_ready`` for the next cycle only while the FIFO
   count, the probes from the input register to the last sorter stage, the
   ready of this cycle and of the previous one, plus one, fit in the FIFO.
   The result register is not counted, as the receiver takes every beat.
   For one probe per cycle with 9 stages this needs at least 12 FIFO
   entries, a figure derived from the rule and not run at that size.
10. The fill state is updated one edge after an insert reaches the bank and
    the macro is written one edge later still. A probe reads the fill state
    and the macro at the edge after its input register, and captures the
    write register there. The forwarding entry replaces the way only when
    its bucket and way match.
11. While every bundle accepted since the core reset belongs to the CU of
    the first one and the probe input can take no bundle (hold queue full,
    or ``enable`` cleared), the oldest held bundle is released with no
    visibility guarantee. The CU's blocks are offered only after all its
    bundles, so without this a CU with more bundles than the sequencer holds
    plus one deadlocks.
12. A clear sent with the front unknown opens a window in the hash
    generator. Blocks of CUs before the clear's CU, within the release
    window, update the front but are not inserted. The first block of that
    CU or a later one closes the window.
13. A start block passes while no bundle has been accepted since the core
    reset. Its start bundle then came before the reset, and no clear of it
    is still to come. A start bundle accepted after the reset keeps the
    wait of decision 2, which DR-13 and DR-15 need.
14. When a core reset discards the start bundle of CU ``k``, the bundles of
    CU ``k`` after the reset may match blocks of the old frame inserted
    after the reset, until the start block's own clear (section 5.1).

7 What the models leave out
===========================

The message model leaves out the settings shadow and its transfer, the ring
reset and the clock-domain crossings (writes reach the core in one step), a
second core reset in one run, the hash generator's pipeline and the insert
path latency, and the throughput of the queues. ``make model`` runs one
bundle per CU, and no run with two bundles per CU has finished. The
sequencer holds 2 bundles at most in any run, where the design holds 8, and
the model tests decision 11 on the present state, while the sequencer
registers it for the bundle that the stage holds next. The liveness
properties show that completion is possible from every state, not that it
happens under every fair schedule.

The cycle model leaves out the tag compare (every valid way matches), the
valid-region filter, the cost and the sorter's contents, the result slice
outside the bank, a reset in mid-traffic and BIST. It runs with a FIFO of 2
entries, so it checks the credit rule and not the FIFO size for full rate.
