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
and run with four threads. ``make model`` builds and runs both from
``model/model.mk`` under ``build/model/``. It fails on any error, on a cover
that is not hit and on a run that takes longer than 300 s.

The message model (``model/hme_messages.m``) holds the sequencer with its
front, the recon input with its start rule, the probe input with its held
bundle, the crossbar queues and banks as channels, the frame clear, the
enable and idle logic, BIST start and a core reset. A block is inserted in
the step in which it is dispatched, into one table that stands for every
bank, because the insert path has a fixed latency and is shorter than the
release path. Mode decision and reconstruction are modelled as two sources
that run through a cyclic stream of frames, and software may write
``enable`` and start BIST at any time. A message that a state does not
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
Bundles                        1 per CU, 0 to 2 lanes (0 only at a start)
Banks                          2, symmetric
Probe queue, result FIFO       2 each per bank
Core resets                    1, at any state
Enable writes, BIST starts     Any number, at any state
============================== ==========================================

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
       frame.
   * - Messages
     - Order
     - Every insert of the old frame precedes the clear and every insert of
       the new frame follows it. Results leave each bank in the order the
       probes were accepted, lanes of a bundle in lane order.
   * - Messages
     - BIST
     - BIST runs only on an empty, disabled engine. No insert, probe or
       release meets it.
   * - Messages
     - Deadlock
     - From every state, every accepted bundle and block can complete and
       the engine can reach ``idle`` with nothing held. After ``enable`` is
       cleared, ``idle`` is reached with no further enable. No state is
       stuck.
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
that a probe reads the word written at the same edge, that a probe reads
right after a clear and that the result FIFO fills under back-pressure.

4 Results
=========

The runs of ``make model`` gave the figures in the following table. Both
models report no error and hit every cover.

============== ============ ============ ===========
Model          States       Rules fired  Wall time
============== ============ ============ ===========
Messages       5,414,717    31,932,995   78 s
Bank cycle     894,543      13,653,300   124 s
============== ============ ============ ===========

An earlier form of the message model, with ``enable`` forgetting the front,
reached more than 170 million states and did not finish its liveness check
in 15 minutes. With three block positions the cycle model reached 2.6
million states and took 500 s, which led to the two symbols above.

5 Counterexamples
=================

Each rule as it was first written, and each reading of the specification that
the model had to decide between, is kept behind a constant that restores it.
A run with the constant set is made by
``make model-fault MODEL=NAME MODEL_SET="CONSTANT=true"``, and keeps its
trace in ``build/model/``. The figures below come from runs with one
verifier thread (``MODEL_THREADS=1``), which give the shortest trace. A step
is one rule of the trace, the start state included. The message model gives the
counterexamples in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Constant (finding)
     - Counterexample
     - Testbench case
   * - ``FAULT_NO_FRONT_RELOAD`` with ``RESETS=0`` (DR-01)
     - CU numbers restart and the clear does not reload the front. Frame A
       ends with the front at its CU 1. The start bundle of frame B (CU 0)
       clears and is released, and the bundle of B's CU 1 tests the front
       (1) as reached and reads its bank before B's CU 0 is inserted.
       "probe misses an insert of an earlier CU", 20 steps.
     - Frame change after 100 and after 200 CUs, with the second bundle of
       the new frame offered before the first CU's blocks.
   * - ``FAULT_CLEAR_OVERTAKES`` (DR-13)
     - CU numbers restart. After a core reset the bundle of A's CU 1 loads
       the front with 0 while A's block of CU 0 is still at the recon input.
       B's start bundle (CU 0) tests ``(0 - 7) mod 8 = 1`` as reached,
       clears, and A's block is inserted after the clear. "insert and frame
       clear out of order", 16 steps.
     - Start bundle offered while the old frame's last CU is in
       reconstruction. No probe of the new frame may match it.
   * - ``FAULT_DISABLE_HANG`` (DR-14)
     - Disable closes both inputs while the bundle of CU 1 waits for CU 0.
       The front never moves and ``idle`` never sets. Deadlock, 9 steps.
     - Disable while a bundle waits for its front, blocks then offered.
       ``idle`` must set.
   * - ``FAULT_START_WAITS_CLEAR`` (DR-15)
     - A core reset discards the held start bundle of CU 0. The start block
       of CU 0 waits for a clear, and the start bundle of CU 2 waits for the
       front behind it. Deadlock, 14 steps.
     - Core reset while the frame's start bundle is held, then traffic of
       that frame resumes and must complete.
   * - ``FAULT_RESET_FRONT_ZERO`` (DR-02)
     - A core reset sets the front to 0. The bundle of CU 1 is released
       before CU 0 is inserted. "probe misses an insert of an earlier CU",
       11 steps. Other traces deadlock.
     - Core reset in mid-traffic, then a bundle in the first cycle after
       reset, at several CU numbers.
   * - ``FAULT_NO_BLOCK_CLEAR`` (decision 3)
     - A core reset discards the held bundle of CU 1 and A's block of CU 0.
       After the reset A's block of CU 1 arrives, B's start bundle (CU 2) is
       released with the front unknown and clears, and A's block is
       inserted after the clear, then B's CU 2. The probe of B's CU 3 sees
       A's entry. "probe sees an entry of another frame", 19 steps.
     - Core reset at a frame change with the old frame's last CU still in
       reconstruction. The second bundle of the new frame may not match an
       old block.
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
       discards the start bundle of CU 2. The bundle of CU 3 waits for the
       front to reach 2, and the start block of CU 2 waits for a released
       bundle. Deadlock, 18 steps.
     - Core reset while a start bundle is held, then its start block and
       the next bundle. The start block must pass.
   * - ``RECON_MAY_LEAD`` (environment)
     - The blocks of CU 0 and 1 arrive before their bundles, around a core
       reset. The front reaches 1, the start bundle of CU 0 loads 7, and the
       bundle of CU 1 waits for 0 forever. Deadlock, 14 steps.
     - None. The testbench offers the blocks of a CU only after its
       bundles.

The shortest trace of ``FAULT_DISABLE_HANG`` reads as follows, one line per
step with the fields that change. The first reset is the model's start of a
checked run and changes nothing.

::

   "core reset"                     resets_left:0
   "settings resent after reset"
   "enable written"                 enabled:true
   "bundle accepted", lanes: 0      held.pos:0 held.start:true
   "bundle released"                front:7 released_cu:0
   "bundle accepted", lanes: 1      held.pos:1 held.start:false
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

6 Decisions
===========

The specification left the following points open or stated them in a way
that the models found to fail. Each was decided as below and is kept in the
models. The specification (sections 4.1, 4.3 and 4.4) and the interface
document (sections 2.2, 4.2 and 4.3) state the decisions, and the sequencer
and hash generator implement items 1 to 4.

1. The front becomes known at the first last block dispatched after a core
   reset, or at the first bundle released, whichever comes first. A bundle
   loads the front only while it is unknown or at a frame start.
2. A start block of CU ``k`` passes once a bundle of CU ``k`` or later has
   been released since the last core reset, or once a held bundle is later
   than the start bundle of CU ``k``. The second case lets traffic resume
   when a reset has discarded the start bundle.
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
   acceptance of its first bundle to the acceptance of its last block, and
   at most 127 CUs are in flight (3 in the model).
6. The order of inserts and clear is guaranteed for clears whose start
   bundle is released against a known front. After a core reset, blocks of
   the old frame may follow the first clear, and the start block's own
   clear removes them.
7. The first bundle released with the front unknown, which happens only
   after a core reset, has no visibility guarantee. It may miss the CU
   before it, and at a frame change it may match entries of the old frame.
   Every later bundle is fully ordered, and until the next frame start it
   sees only inserts made since the reset.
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

7 What the models leave out
===========================

The message model leaves out the settings shadow and its transfer, the ring
reset and the clock-domain crossings (writes reach the core in one step),
more than one bundle per CU, a second core reset in one run, the hash
generator and the insert path latency, and the throughput of the queues.
Its liveness property shows that completion is possible from every state,
not that it happens under every fair schedule.

The cycle model leaves out the tag compare (every valid way matches), the
valid-region filter, the cost and the sorter's contents, the result slice
outside the bank, a reset in mid-traffic and BIST. It runs with a FIFO of 2
entries, so it checks the credit rule and not the FIFO size for full rate.
