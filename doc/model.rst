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
and a core reset. A block is inserted in the step in which it is
dispatched, into one table that stands for every bank, because the insert
path has a fixed latency and is shorter than the release path.

Mode decision and reconstruction are modelled as two sources that run
through a cyclic stream of frames. Reconstruction offers the blocks of a CU
only after every bundle of that CU has been answered, which means released
with its results delivered, or discarded by a core reset. After the reset,
mode decision may stop at the end of a CU and send nothing more until every
block of the CUs it has sent has been dispatched. Software leaves the
engine enabled and writes nothing while mode decision waits, so the engine
must end that wait by itself. Otherwise software may write ``enable`` and
start BIST at any time. A message that a state does not expect (an insert
or probe during BIST, an insert on the wrong side of a clear, a result that
no probe asked for or that comes out of order) is an error.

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

The message model runs at the sizes in the following table. The CU numbers
and the release window are scaled from 256 and 128. The in-flight limit
scales from 127 to 3, and ``make model`` runs 2 because 3 does not finish
within 300 s (section 4).

============================== ==========================================
Item                           Size
============================== ==========================================
CU numbers                     Modulo 8, release window 4
CUs in flight                  At most 2 (``MAX_LEAD``)
Frames                         2 CUs each, 4 frames in one lap of 8 CUs
Blocks                         1 or 2 per CU, either may be the last
Bundles                        1 or 2 per CU (``BUNDLES_MAX``), 0 to 2
                               lanes (0 only at a start)
Bundles in the sequencer       1 (``HOLD_SLOTS``, 8 in the design)
Banks                          2, symmetric
Probe queue, result FIFO       2 each per bank
Core resets                    1, at any state
Enable writes, BIST starts     Any number, at any state but while mode
                               decision waits
============================== ==========================================

A bundle waits behind another held bundle only with ``HOLD_SLOTS=2``, which
the runs of section 5 set where their fault needs it. Section 4 gives the
runs at three CUs in flight, two held bundles and three bundles per CU,
which lie outside ``make model``.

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
       frame. A bundle of the first CU released with the front unknown may
       miss inserts of CU ``k-1`` (decision 7). A bundle of a frame whose
       start bundle the reset discarded may match old-frame blocks until the
       start block's own clear (decision 14). Each released probe carries
       its exemption in the model's state, and every other probe is checked
       in full.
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
       with no further bundle and no write by software. No state is stuck.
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
state, so those states are checked as well. While mode decision waits and
software writes nothing, a hang leaves no rule that changes the state, and
the search reports it as a deadlock at once. The bank's drain is
deterministic, so it is simulated from every state inside an invariant. The
limit of 12 edges is exact at this size, as 11 fails.

Covers confirm that BIST runs, that a start block and a start bundle wait
together, that the engine is disabled with a bundle held, that two bundles
queue in one bank, that a probe is released with the front unknown, that a
second bundle of the first CU is released after that CU's clear with the
front still unknown, that an old-frame block is kept out of the table, that
a start block passes with no bundle accepted since the reset, that a probe
reads the word written at the same edge, that a probe reads right after a
clear and that the result FIFO fills under back-pressure.

4 Results
=========

The runs of ``make model`` gave the figures in the following table, with two
verifier threads (``MODEL_THREADS=2``) on a shared machine. Both models
report no error and hit every cover. The search of the message model takes
47 s, and the liveness check takes the rest.

============== ============ ============ ===========
Model          States       Rules fired  Wall time
============== ============ ============ ===========
Messages       5,750,472    26,950,148   155 s
Bank cycle     894,543      13,653,300   239 s
============== ============ ============ ===========

The larger sizes of the message model were run with one thread, with the
results in the following table.

================================ ============ ========= ===========================
Sizes changed                    States       Wall time Result
================================ ============ ========= ===========================
``MAX_LEAD=3``                   8,469,174    349 s     No error, every cover hit
``HOLD_SLOTS=2``                 24.3 million 900 s     Search without error, every
                                                        cover hit, liveness stopped
``BUNDLES_MAX=3 MAX_LEAD=1``     5,358,178    90 s      Search without error
================================ ============ ========= ===========================

At ``HOLD_SLOTS=2`` the search took 481 s, and 21.5 million of 27.4 million
liveness constraints were still open when the run was stopped, so the
deadlock properties are not checked with a bundle held behind another. At
one CU in flight a start block never waits together with its start bundle,
so that cover fails, and the verifier then skips the liveness check.

5 Counterexamples
=================

Each rule as it was first written, and each reading of the specification that
the model had to decide between, is kept behind a constant that restores it.
A run with the constant set is made by
``make model-fault MODEL=NAME MODEL_SET="CONSTANT=true"``, with further
sizes in ``MODEL_SET`` where the table gives them, and keeps its trace in
``build/model/``. The figures below come from runs with one verifier thread
(``MODEL_THREADS=1``), which give the shortest trace of an error. Every
error below is found during the search, so no run needs the liveness check.
A step is one rule of the trace, the start state included. The message model
gives the counterexamples in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Constant (finding)
     - Counterexample
     - Testbench case
   * - ``FAULT_FIRST_CU_WAITS`` with ``HOLD_SLOTS=2`` (decisions 7 and 11)
     - After the first release with the front unknown, every later bundle
       waits for a known front, and the oldest held bundle is let out only
       while the probe input is full or disabled. After a core reset the
       start bundle of CU 0 and a second bundle of CU 0 are accepted, and
       mode decision waits for their results. The start bundle is released,
       and the second bundle waits for a last block of CU 0, which follows
       its results. Deadlock, 8 steps.
     - Core reset, then a start bundle and two more bundles of its CU, and
       separately two bundles of a CU that is not a start. Every bundle must
       be answered before any block is offered.
   * - ``FAULT_CUT_OWN_CU_ONLY`` (decision 14)
     - The exemption covers only the CU whose start bundle was lost. A core
       reset discards the held start bundle of CU 2 after its last bundle.
       The old frame's block of CU 1 is accepted after the reset, the bundle
       of CU 3 is released at once with the front unknown, and the block is
       inserted before the probe reads. "probe sees an entry of another
       frame", 17 steps.
     - Core reset after the last bundle of a frame's start CU, with the old
       frame's last CU still in reconstruction. A bundle of the next CU may
       match the old block.
   * - ``FAULT_UNKNOWN_LOADS_FRONT`` with ``HOLD_SLOTS=2`` (decision 1)
     - The first bundle released with the front unknown loads it with its
       CU less one. A core reset discards the start bundle of CU 0, and the
       start block of CU 0 is accepted after it. Both bundles of CU 1 are
       accepted, the first is released and loads 0, and the second is
       released at once against that front before CU 0 is inserted. "probe
       misses an insert of an earlier CU", 12 steps.
     - Core reset with the blocks of CU ``k-1`` still to come, then two
       bundles of CU ``k``. The second must wait for the last block of CU
       ``k-1`` and see it.
   * - ``FAULT_OLD_BLOCKS_INSERTED`` with ``HOLD_SLOTS=2`` (decision 12)
     - The bundles of CU 0 and CU 1 are held when a core reset discards
       them. The last block of CU 0 is accepted, and the start bundle of
       CU 2, which carries a probe, is released with the front unknown and
       clears. The block of CU 0 is inserted after the clear, and the start
       bundle's probe matches it. "probe sees an entry of another frame",
       12 steps.
     - Core reset with the old frame's last CU in reconstruction, then the
       new frame's start bundle with probes and a second bundle of that CU.
       Neither may match the old block.
   * - ``FAULT_START_WAITS_BUNDLE`` (decision 13)
     - The start bundle of CU 0 is held when a core reset discards it, and
       mode decision waits after it. The start block of CU 0 waits for a
       bundle that never comes. Deadlock, 8 steps.
     - Core reset after a frame's last bundles, then that frame's blocks
       with no further bundle. Every block must be inserted.
   * - ``FAULT_NO_FRONT_RELOAD`` with ``RESETS=0 BUNDLES_MAX=1`` (DR-01)
     - CU numbers restart and the clear does not reload the front. Frame A
       ends with the front at its CU 1. The start bundle of frame B (CU 0)
       clears and is released, and the bundle of B's CU 1 tests the front
       (1) as reached and reads its bank before B's CU 0 is inserted.
       "probe misses an insert of an earlier CU", 19 steps.
     - Frame change after 100 and after 200 CUs, with the second bundle of
       the new frame offered before the first CU's blocks.
   * - ``FAULT_CLEAR_OVERTAKES`` with ``BUNDLES_MAX=1`` (DR-13)
     - CU numbers restart. A core reset discards the bundle of A's CU 1
       while A's last block of CU 0 is still to come. B's start bundle
       (CU 0 again) is released with the front unknown and clears. A's block
       carries the same CU number as B's start CU, so it is not taken for an
       old-frame block and is inserted after the clear. "insert and frame
       clear out of order", 13 steps.
     - Start bundle offered while the old frame's last CU is in
       reconstruction. No probe of the new frame may match it.
   * - ``FAULT_DISABLE_HANG`` (DR-14)
     - Disable closes both inputs while the bundle of CU 1 waits for the
       last block of CU 0. The front never becomes known and ``idle`` never
       sets. Deadlock, 8 steps.
     - Disable while a bundle waits for its front, blocks then offered.
       ``idle`` must set.
   * - ``FAULT_START_WAITS_CLEAR`` (DR-15)
     - A core reset discards the held start bundle of CU 0, and mode
       decision waits. The start block of CU 0 waits for a clear that never
       comes. Deadlock, 8 steps.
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
       the old frame's block of CU 1 is inserted and makes the front known,
       the bundle of CU 3 is accepted, and the start block of CU 2 passes
       without a clear. The bundle of CU 3 is released against front 2 and
       sees the entry of CU 1. "probe sees an entry of another frame", 19
       steps.
     - Core reset at a frame change with the old frame's last CU still in
       reconstruction and the start bundle held. No later bundle may match
       an old block.
   * - ``FAULT_ENABLE_FORGETS`` with ``BUNDLES_MAX=1`` (decision 4)
     - Enable sets the front unknown and forgets the newest released CU.
       After a core reset the start bundle of CU 0 is released while
       ``enable`` is cleared, and ``enable`` is set again. The start block
       of CU 0 then waits for a released bundle, and mode decision waits for
       that block. Deadlock, 10 steps.
     - Disable while a start bundle is released, then an enable before its
       start block. The block must pass.
   * - ``FAULT_START_WAITS_RELEASE`` (decision 2)
     - A start block passes only on a released bundle. A core reset
       discards the start bundle of CU 2, and ``enable`` is cleared after
       the bundle of CU 3. The last block of CU 1 makes the front known,
       the bundle of CU 3 waits for the front to reach 2, and the start
       block of CU 2 waits for a released bundle. Deadlock, 17 steps.
     - Core reset while a start bundle is held, then its start block and
       the next bundle. The start block must pass.
   * - ``RECON_MAY_LEAD`` (environment)
     - The first block of CU 0 is inserted before its bundle arrives. The
       start bundle of CU 0 then clears it, and the bundle of CU 1 misses
       it. "probe misses an insert of an earlier CU", 12 steps.
     - None. The testbench offers the blocks of a CU only after the results
       of its bundles.

``FAULT_CLEAR_OVERTAKES`` and ``FAULT_ENABLE_FORGETS`` were written when the
first bundle released with the front unknown loaded it, and each also
restores that load. With two bundles per CU the fault of
``FAULT_UNKNOWN_LOADS_FRONT`` comes first, so their runs set one bundle per
CU. Restarting CU numbers make the start block wait for the clear as in
``FAULT_START_WAITS_CLEAR``, so mode decision never waits in the runs of
``FAULT_NO_FRONT_RELOAD`` and ``FAULT_CLEAR_OVERTAKES``, or that deadlock
would come first. The trace of ``FAULT_FIRST_CU_WAITS`` reads as follows,
one line per step with the fields that change. The first reset is the
model's start of a checked run and changes nothing.

::

   "core reset"                     resets_left:0
   "settings resent after reset"
   "enable written"                 enabled:true
   "bundle accepted", lanes: 0      hold[0].pos:0 hold[0].start:true
   "bundle accepted", lanes: 1      hold[1].pos:0 hold[1].index:1
   "encoder waits for reconstruction"
   "bundle released"                unknown_released:true released_cu:0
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

When a core reset discards a held start bundle, the engine sees the old
frame's late blocks and the new frame's bundles without a start flag, as in
a stream that continues across the reset. No rule at the ports can tell the
two apart, so the bundles of that frame may match old-frame blocks inserted
after the reset, until the start block's own clear (decision 14). The model
marks these bundles when the reset finds a held start bundle of the frame
that the probe source is in, and the dispatch of that frame's start block
ends the mark. The trace of ``FAULT_CUT_OWN_CU_ONLY``, with the fields that
change, shows why the mark covers every CU of the frame.

::

   "settings resent after reset"
   "enable written"                 enabled:true
   "bundle accepted", lanes: 0      hold[0].pos:0 hold[0].start:true
   "bundle released"                released_cu:0
   "recon block accepted", last     recon_reg.pos:0
   "bundle accepted", lanes: 1      hold[0].pos:1
   "recon block dispatched"         front_known:true front:0 table[0]:1
   "bundle released"                released_cu:1 exempt:ORDERED
   "bundle accepted", lanes: 0      hold[0].pos:2 hold[0].start:true
   "core reset"                     hold_count:0 front_known:false
   "settings resent after reset"    enabled:true
   "recon block accepted", last     recon_reg.pos:1
   "bundle accepted", lanes: 1      hold[0].pos:3 first_cu:3
   "bundle released"                released_cu:3 exempt:UNKNOWN_FRONT
   "recon block dispatched"         front_known:true front:1 table[1]:1
   "probe reads its bank"           probe sees an entry of another frame

The reset comes after the last bundle of CU 2, so CU 3 is the first CU and
its bundle is released at once (decision 7). Its probe reads the bank after
the old block of CU 1 has been inserted, and no clear lies between them.

6 Decisions
===========

The specification left the following points open or stated them in a way
that the models found to fail. Each was decided as below and is kept in the
models. The specification (sections 4.1, 4.3 and 4.4) and the interface
document (sections 2.2, 4.2 and 4.3) state every item, and the sequencer
and hash generator implement items 1 to 4, 7 and 11 to 13.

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
5. The blocks of a CU are offered only after every bundle of that CU has
   been answered, as mode decision probes the table before reconstruction
   follows. A CU is in flight from the acceptance of the first bundle of
   its own or of any later CU to the acceptance of its last block, and at
   most 127 CUs are in flight (2 in ``make model``).
6. The order of inserts and clear holds for every clear. Old-frame blocks
   that follow a clear sent with the front unknown stay out of the table
   (decision 12). Where a reset lost the start bundle, old-frame blocks
   inserted after the reset are removed by the start block's own clear
   (decision 3).
7. After a core reset no bundle waits for a block of its own CU or of a
   later CU, because those blocks follow its results. The first CU is the
   CU of the first bundle accepted since the reset. While the front is
   unknown, every bundle of the first CU is released at once, a start
   bundle after its clear (decision 11). Without such a clear these
   bundles may miss inserts of the CU before them made since the reset,
   and they leave the front unknown. A bundle of a later CU waits until the front is
   known and has reached its CU number less one. Once the front is known,
   the front test applies to the first CU as well. Apart from decision 14,
   every bundle other than the exempt ones of the first CU is fully
   ordered, and until the next frame start it sees only inserts made since
   the reset.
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
11. A start bundle of the first CU that finds the front unknown clears at
    once. The later bundles of its CU then wait for no block until that
    CU's own last block is dispatched, also where an old-frame block has
    made the front known at an earlier CU. Decision 12 keeps every block of
    an earlier CU out of the table until the first block of that CU, so
    these bundles are fully ordered.
12. A clear sent with the front unknown opens a window in the hash
    generator. Blocks of CUs before the clear's CU, within the release
    window, update the front but are not inserted. The first block of that
    CU or a later one closes the window.
13. A start block passes while no bundle has been accepted since the core
    reset. Its start bundle then came before the reset, and no clear of it
    is still to come. A start bundle accepted after the reset keeps the
    wait of decision 2, which DR-13 and DR-15 need.
14. When a core reset discards the start bundle of CU ``k``, the bundles of
    every CU of that frame accepted after the reset may match blocks of the
    old frame inserted after the reset, until the start block's own clear.
    The engine cannot tell that CU ``k`` starts a frame, and where the
    reset came after the last bundle of CU ``k``, the first CU is the next
    one, which decision 7 releases at once (section 5.1).

7 What the models leave out
===========================

The message model leaves out the settings shadow and its transfer, the ring
reset and the clock-domain crossings (writes reach the core in one step), a
second core reset in one run, the hash generator's pipeline and the insert
path latency, and the throughput of the queues. ``make model`` runs 2 CUs
in flight and holds 1 bundle in the sequencer, where the design allows 127
and holds 8, so a bundle never waits behind another held bundle in that
run. The deadlock properties hold at three CUs in flight, and with two held
bundles only the search has finished (section 4). Software writes nothing
while mode decision waits, so no disable meets that wait. The liveness
properties show that completion is possible from every state, not that it
happens under every fair schedule.

The cycle model leaves out the tag compare (every valid way matches), the
valid-region filter, the cost and the sorter's contents, the result slice
outside the bank, a reset in mid-traffic and BIST. It runs with a FIFO of 2
entries, so it checks the credit rule and not the FIFO size for full rate.
