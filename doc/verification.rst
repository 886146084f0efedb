.. ============================================================================
.. verification.rst   Testbench, runs and results of the engine
.. ============================================================================

=====================================
Hash Match Engine: Verification
=====================================

1 Testbench
===========

The top-level testbench ``hme_tb`` drives ``hme_top`` at its ports only and
checks every output against a transaction-level reference model. The model
is written from the specification (Hash Match Engine: Specification) and the
interface document (Hash Match Engine: Interface). Its functions (CRC-32C,
the valid-region filter, the vector cost and the ranking) are kept in the
package ``hme_tb_pkg``. The bench overrides no parameter, so it tests the
engine at 16 ways.

The core clock takes its period from ``+period_ns`` (0.714 ns by default).
The ring clock runs at 10 ns with a phase offset that changes with the run
name and ``+seed``. Inputs are driven 50 ps after the rising edge, and every
port is sampled at the edge itself. ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends it after 150 us.

1.1 Reference model
-------------------

The model keeps the insert stream in acceptance order, with a chain through
each bank and bucket, so that the state of a bucket after any prefix of the
stream is its 16 newest inserts. A probe of CU ``k`` may see any prefix
between two bounds:

- the lower bound holds every block of CUs before ``k`` since the last
  clear, core reset or BIST;
- the upper bound holds every block accepted before the result first shows
  valid, and no block of the next frame.

The clear of a frame stands just before the frame's first block. This also
holds after a core reset, because the start block's own clear removes blocks
of the old frame that followed the first clear. A result must equal the
ranking of one table state between the bounds under the settings of its
barrier. Where a settings transfer can meet the barrier, either value is
allowed, but every result after one barrier must fit the same value.

After a core reset the front becomes known at the first last block
dispatched. The model takes the front as possibly unknown until a last block
other than a start block was accepted at least 8 cycles earlier, which
covers the dispatch latency, and no bundle moves the model's front. Without
a start bundle since the reset, a bundle of the first CU after the reset
that is accepted while the front may be unknown is taken as released at
once and has no visibility guarantee. It may see any run of consecutive
inserts made since the reset, of its own frame or of the frame before, so a
clear inside its window is allowed for. When that CU's start bundle was the
first bundle after the reset and found the front possibly unknown, every
bundle of the CU may go at once. These bundles keep the bounds above, and
only the front checks are left out. Every other bundle has the bounds above, with the reset as the
oldest floor, and a result that waits for the front must come at least 14
cycles after the last block that moved it (13 cycles from release to result,
and one edge for the front). Setting ``enable`` changes nothing in the
model.

The bench offers the blocks of a CU only after every bundle of that CU has
been accepted, and a run fails when a bundle is accepted after a block of
its own CU. The runs ``latency``, ``virus`` and ``random`` let
reconstruction run ahead of the bundles instead, which keeps the front ahead
of the probes, and ``forward`` and ``filter`` place inserts and probes
freely. None of these five has a core reset. One case of ``core_reset``
offers a bundle after its CU's last block on purpose.

The checks made on every result, and on the other outputs, are listed in the
following table.

================================ ==============================================
Output                           Check
================================ ==============================================
``result_*`` lane ``b``          Tag and lane of the next probe of bank ``b``
                                 in bank order, one result for each valid
                                 probe lane, none extra or lost at the end
``result_cand_valid``            0000, 0001, 0011, 0111 or 1111, with the
                                 fields of invalid candidates 0
Candidates                       Vectors and costs of one allowed table state
``result_*`` while waiting       Valid and payload held until taken
``recon_ready``,                 0 from the fourth rising edge after
``probe_ready``                  ``core_rst_n`` falls to the third after it
                                 rises
``result_valid``,                0 from the fifth rising edge after
``ref_out_valid``                ``core_rst_n`` falls to the third after it
                                 rises
``ring_in_ready``                0 from the third rising edge after
                                 ``ring_rst_n`` falls to the second after it
                                 rises
``ring_out_valid``               0 from the fourth rising edge after
                                 ``ring_rst_n`` falls to the second after it
                                 rises
``ref_out_*``                    ``ref_in_*`` two core cycles earlier
``ring_out_*``                   Passing requests with ``hops`` less one,
                                 responses unchanged, own responses in
                                 arrival order, held until taken
All outputs but ``scan_out``     No unknown value after the first reset, data
                                 fields checked only while their valid is 1
``PROBES``, ``INSERTS``,         Equal to the bench's counts since the last
``RESULTS``                      core reset, read after a snapshot at the end
                                 of every run
================================ ==============================================

1.2 Bank bench
--------------

The bench ``hme_bank_tb`` drives one ``hme_bank`` at its own ports and
checks it against a table model under the link rules of the interface
document (section 6.1). The bank's sign-off runs it as an extra bench, so
it counts for coverage and mutants there. Its runs are listed in the
following table.

============== ================================================================
Run            Checks
============== ================================================================
``bist``       ``bist_done`` low for at least 1,280 cycles (ten operations on
               each of 128 words), set exactly 1,539 cycles after the start,
               then held for 3,000 cycles with ``bist_fail`` at 0
``bist_twice`` The same twice, done cleared one cycle after the second start,
               the table empty after BIST and usable again
``lookup``     Inserts, probes and clears at the exact visibility edges,
               eviction at the seventeenth insert, then random traffic on
               four buckets with credit and result stalls, every result
               compared field by field
============== ================================================================

2 Runs
======

Each run is selected by ``+test=NAME``. The runs are listed in the following
table with the review findings (Hash Match Engine: Design Review) that they
cover and the figure each one measured at 0.714 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 10 14

   * - Run
     - Drives
     - Checks
     - Findings
     - Measured
   * - ``workload``
     - Balanced bundles of eight lanes every cycle, four for each 2x2 CU, the blocks of each CU after its bundles, one block every cycle, random reference beats
     - Every result, and the rates over a steady window of 2,000 cycles
     - DR-09
     - ``probe_rate`` 8.0000, ``insert_rate`` 1.0000
   * - ``latency``
     - 24 single-lane bundles, one at a time, with the front already reached
     - Every result, and ``idle_latency`` of at most 20 cycles
     - None
     - ``idle_latency`` 15
   * - ``frame``, first part
     - 64 single bundles of one to four lanes on random banks into an idle engine, then eight rounds of one bundle a bank with all eight lanes on that bank, 3 to 6 cycles apart, and a bundle with one lane on every bank after each round, then for each bank 32 bundles offered against its closed result lane (one lane on that bank, then one to three), emptied by one-cycle ``result_ready`` pulses
     - Every result, in bank order on each lane, none lost while a bank's queue is full, and a bundle of eight lanes on one bank answered after 0 to 7 earlier probes of that bank
     - None
     - see ``frame``
   * - ``virus``
     - Eight probes and one insert every cycle. Each bank's probes alternate between two buckets with complementary hashes and tags, and between two CUs, lanes and predicted vectors, so that the vectors and costs of every way change almost every bit. Inserts alternate between a block and its inverse, and every reference bus bit toggles every cycle
     - Every result with 16 hits, the reference bus, and a steady section of at least 400 cycles with the table full, every bank reading and an insert every cycle, whose bounds it prints as ``virus_from_ns`` and ``virus_to_ns`` for the power analysis
     - None
     - 1,228 cycles, steady from 353.787 to 641.529 ns (403 cycles)
   * - ``random``
     - Uniformly random banks with every lane valid, then random CU sizes and lane valids, gaps on recon and probe, random ``result_ready`` per lane, passing ring packets and a frame change
     - Every result, ring packets in order, and ``random_probe_rate`` over 900 cycles of the first part
     - DR-09
     - ``random_probe_rate`` 6.3378
   * - ``frame``
     - Frame changes after CU 99 and CU 199 with CU numbers running through 255, the start bundle of CU 100 offered while CU 99 is being reconstructed, a start bundle with no lane, and ten bundles of one CU offered while the blocks of the CU before are held back
     - No start bundle answered before its front, no entry of an old frame seen, and exactly eight bundles held with ``probe_ready`` 0 until the held CU's last block is taken
     - DR-01, DR-13
     - 7,068 cycles with the first part
   * - ``core_reset``
     - Core resets in mid-traffic followed by a bundle in the first cycle after reset at CU 40, 170, 250 and 100, a reset after a start bundle's clear and before its first block, the three reset cases of section 2.1, thirteen resets in mid-CU after which a late bundle of the previous CU is accepted from 2 cycles before to 10 cycles after the CU's last block, eight resets between a CU's bundle and its late blocks with the stream continued or a new frame, and five cases with exact results: a CU's block held over a reset while the next CU's second bundle goes without it (stream continued) or must not match it (new frame), a start block whose start bundle came before the reset at the end of a stream, twelve bundles of one CU after a reset ahead of its blocks, and a disable while the first CU's two bundles after a reset are in flight. Four more exact cases follow: a frame ends with eight probes queued on one bank, directly followed by the CU's last block and the next start bundle, after a reset a start bundle clears against the unknown front while the old CU's two blocks and the new CU's eight arrive one a cycle, starting 0 to 8 cycles after that bundle was taken, and after a reset that follows two ended CUs the first CU sends two bundles of two lanes at consecutive edges, as CU 100 behind a start bundle or as CU 2 continuing the stream, and offers its blocks only once all four results have come
     - No deadlock, the exact candidates of the nine cases (no candidate for the second bundle within 20 cycles and the held block found later by the next CU, no candidate across the frame change, both blocks of the ended stream inserted, every result of the twelve bundles before their blocks, ``idle`` only after the disable's held results are taken, the eight candidates of the queued probes, every block of the new CU found by a later probe at each delay, and the four results of the first CU's two bundles within 20 cycles with no candidate), an empty table after reset, ``core_in_reset`` with BIST and snapshot refused during reset, the enable back without a write, the results of section 2.1, and, once the last block is dispatched, the bundles up to the next CU answered within the latency limit plus one cycle a bundle and a probe, with no further block
     - DR-02, DR-15, model findings
     - 17,713 cycles, 62 resets
   * - ``ring_reset``
     - Odd numbers of settings writes and BIST starts, ring resets 0 to 6 ring cycles after the node takes a write, with the engine enabled and disabled, and a core reset during a transfer, with tiles narrower than the reset value and a frame of four superblocks after each ring reset
     - The core keeps its enable, table and settings and sees no BIST start, the ring registers return to their reset values, and writes are accepted after the core reset
     - DR-03, DR-16
     - 10,151 cycles, 7 phases
   * - ``bist``
     - A BIST start under traffic, a disable while a bundle waits for its front, BIST after disable with valid held on both inputs and an enable written during BIST, and the disable case of section 2.1
     - Refused and flagged with results unchanged, idle reached, inputs closed through BIST, a pass, an empty table after it, the enable applied only after BIST, and the results of section 2.1
     - DR-04, DR-14, DR-18, model findings
     - BIST done within 1,625 cycles, 4,648 cycles
   * - ``settings``
     - Register reads and writes, back-to-back writes, writes near frame starts, two snapshots back to back
     - Reset values, status 2 for unlisted and read-only registers, status 1 while busy with nothing changed, and new bounds applied at the next barrier
     - DR-05
     - 3,434 cycles
   * - ``reset_phase``
     - Core, ring and both resets of 80 ns at random phases during random traffic with every valid held high
     - Readies 0 and nothing accepted in reset, and the held transfers taken after reset
     - DR-06, DR-12, DR-17
     - 3,179 cycles
   * - ``forward``
     - Sixteen inserts fill a bucket, the seventeenth and the bundle that must see it 0 to 3 cycles apart in both orders, and more evictions while the result lane is stalled for 40 cycles, then a new frame that puts 0 to 14 entries into the full bucket of each bank, and in round ``r`` bucket 16r of bank ``r`` filled past its sixteen ways. A last frame inserts two entries back to back into each of the 1,024 buckets and probes each bucket from one lane
     - Every result, with six of eight lanes on one bank backed up behind the stalled lane, no old entry seen in the ways above the new frame's entries, and both entries found in every bucket of every bank
     - DR-07
     - 3,735 cycles
   * - ``filter``
     - The 120 cases of ``tests/cases/filter_cases.hex`` through the engine, one frame for each run of equal settings
     - The bench's functions against both case files, and each case's keep and cost in the engine's result
     - DR-08
     - 16,035 cycles, 120 cases

All twelve runs pass at the default seed. The sign-off command takes at
most twelve runs, so the queue test opens the ``frame`` run, which then
starts again from a reset. Before the queue test was added, the twelve runs
also passed at seeds 2 to 9 on the RTL with the core reset's third stage
(commit a8a80bc). With the queue test, the bundles of eight lanes on one
bank and the fill of every bucket, ``make bench-seeds`` runs each of the
twelve at seeds 2 to 6 on the RTL in the four-state simulator, and all 60
runs passed at commit 81360c7 (``build/seeds/report.txt``). No seed has
failed since the queue test was added. The sign-off bench check counted 3.5 s of simulation for the
twelve runs together before the queue test, against a limit of 40 s (run
hme_top-bench3). All twelve also pass in the four-state simulator at the
default seed (the unmutated run of ``make mutants-top``).
``core_reset``, ``bist``, ``frame``, ``reset_phase`` and ``forward`` also
pass from a random initial state. ``hme_top`` was simulated in two states
from five random draws of its start values, at the bench's default seed,
which gave 25 runs at commit f3efa07 (with the hold queue). Every run
reaches the cycle count of the table above for each draw, and BIST ends
within 1,625 cycles of its start, as it does from an unknown state. The
other seven runs were not run from a random state.

2.1 Ordering cases
------------------

The message model (Hash Match Engine: Ordering Models, section 5) found five
faults of the ordering rules at a core reset or an enable. Each has a case of
its own, which leaves the engine drained before it starts. The cases are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - Finding
     - Run
     - Case
     - Checked
   * - ``FAULT_NO_BLOCK_CLEAR``
     - ``core_reset``
     - Core reset while the old frame's last CU (4x4) is in reconstruction.
       The new frame's start bundle goes first after the reset, and the old
       CU's remaining ten blocks, all of one content, follow 12 cycles later.
     - The new frame's second bundle probes that content and must find none
       of the old blocks.
   * - ``FAULT_FRONT_WAITS_BUNDLE``
     - ``core_reset``
     - Core reset in mid-CU. The CU's last blocks come first after the
       reset, then a late bundle of the same CU, then a frame change.
     - The frame change completes, and the late bundle is ordered.
   * - ``FAULT_START_WAITS_RELEASE``
     - ``core_reset``
     - Core reset while the next frame's start bundle waits for the old
       frame's last CU. After the reset the old CU ends first, then the
       start block arrives, then the bundle of the CU after it.
     - The start block passes, traffic completes, and the bundle finds none
       of the old CU's blocks.
   * - ``FAULT_FIRST_CU_WAITS``
     - ``core_reset``
     - Core reset after CU 0 and CU 1 ended. The first CU then sends two
       bundles with lanes 0 and 5 at consecutive edges, as CU 100 behind a
       start bundle or as CU 2 going on, and mode decision offers its
       blocks only once the four results have come.
     - Each result within 20 cycles of its bundle with no candidate, then
       a later CU finds the first CU's blocks.
   * - ``FAULT_ENABLE_FORGETS``
     - ``bist``
     - One result lane is stalled until a bundle with seven lanes on that
       bank is held for queue room. Two more bundles wait behind it, the
       engine is disabled, their blocks are taken, and the engine is enabled
       again. A new frame starts before the lane is released.
     - Blocks taken while disabled, ``idle`` 0 while bundles wait, the frame
       change completes, and ``idle`` is set after a final disable.

A deadlock shows as traffic that does not drain within 3,000 cycles. Each
case was run on the sequencer and hash generator as they were before the
decided rules were implemented, and on four copies of the present RTL with
one fault put back in each. The failures are listed in the following table.
All cases pass on the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - RTL before the decided rules
     - Present RTL with only this fault put back
   * - Reset at a frame change
     - Old entries in the second bundle's result (``valid=1111`` where
       ``valid=0000`` is expected), 8 errors
     - The same 8 errors, and the held start bundle case also finds old
       entries
   * - Last block before any bundle
     - Frame change does not drain (21 probes outstanding)
     - Frame change does not drain, and the held start bundle case finds old
       entries, because its bundle is released with the front unknown
   * - Held start bundle
     - Old entries in the bundle's result, 6 errors, since that RTL releases
       the bundle with the front unknown and has no start block clear
     - Traffic does not drain (20 probes outstanding)
   * - Disable with bundles waiting
     - Frame change does not drain, ``idle`` never set
     - Frame change does not drain, ``idle`` never set

3 Readings of the specification
===============================

The bench reads the specification as follows where it leaves a choice.

- Latency is counted in rising edges from the edge that accepts the probe to
  the first edge at which ``result_valid`` is 1.
- Evenly spread hashes repeat one multiset of banks every four bundles, so
  every window of four bundles, aligned or not, gives each bank four probes.
- A bundle with no valid lane is sent only with ``probe_start``.
- The write response to a BIST start under traffic may carry status 0 or 1.
  The refusal is read from ``bist_refused``.
- A write to a read-only register answers with the write data, as every write
  response does.
- A data output may be unknown while its valid is 0, and the bench does not
  judge outputs before the first reset has ended.
- A start block of CU ``k`` passes once any bundle of CU ``k`` or later has
  been released, or once a later bundle waits. The bench therefore never
  gives a frame's first CU the number of a CU that was probed in the frame
  before. If it does, the start block can pass ahead of the new clear and be
  emptied by it.

4 Not covered
=============

The following items are not tested by the bench.

- Scan shift and test mode, which other scripts cover.
- ``WAYS`` of 8, because the bench does not override parameters.
- A BIST that finds a fault, since no macro fault can be injected at the
  ports.
- Metastability and clock ratios other than the nominal ones. The crossings
  are checked at one ratio with phases that vary by run.
- The exact one-cycle visibility rule at the bank's own ports, in the
  top-level bench. The top ports allow a range of prefixes, which the
  ``forward`` run narrows. The bank bench (section 1.2) checks the rule
  exactly.
- A start block held at the recon input across a disable.
- Counter wrap at 2^32, and frames wider than the walk of the runs.
- A spurious settings transfer after a ring reset while the engine is
  disabled, which the settings written before re-enable would hide.
- The sustained rates with CUs larger than four bundles and four blocks.
  Scratch runs of ``workload`` with eight bundles and eight blocks a CU
  measured 6.7 probes and 0.84 inserts per cycle, and 4.7 and 0.59 with
  sixteen of each. These runs are not part of the bench.
- The bank's BIST sequence beyond its result and length. No macro fault can
  be injected, so the order of the words within an element is not seen at
  any port.

5 Mutants
=========

The bank's mutant check draws its mutants in ``dut.u_bank0`` only. Its result
with this bench is listed in the following table.

=========== ========= ========= ========= =============================================
Draw        Top bench Both      Required  Survivors with both benches
=========== ========= ========= ========= =============================================
All         30 of 30  30 of 30  26        None
Control     16 of 20  20 of 20  14        None
=========== ========= ========= ========= =============================================

The way-valid mutant (way 13 always valid) survived before the new frame at
the end of the ``forward`` run was added. Every bank's bucket then holds 21
entries, and the new frame gives bank ``b`` only ``2b`` entries, so each way
from ``2b`` up still holds an old matching entry that ranks first if it is
taken as valid. The run now catches the mutant.

Four BIST mutants (last word of a descending element, next address at an
element change, done held, and finish) change only when bank 0 finishes its
March C- or how long its done stays high. The core starts BIST in all banks
at one edge and reports the end when the last bank is done, and the final
memory contents are the same, so no top port shows the change. The bank
bench catches all four in its ``bist`` run. A release run of the sign-off
command counts the top-level bench alone, which meets the control bar with
16 of 20.

The sign-off command's mutant check did not build at the top until
``popcount8`` in the sequencer was made an automatic function. As a static
function its argument was one variable, written both by the clocked counts
and by the combinational lane count, and the check's reader merged it with
``input_bundle[7:0]``, so that the mutated Verilog drove those bits from two
processes. With the check running, its main draw at first caught 23 of 30
(run top-mutants6). The queue test, the bucket that fills past its
sixteen ways in ``forward`` and the narrowed tiles of ``ring_reset`` then
caught four more of the seven survivors. Survivors 18 and 24 of the check
cannot change a port, as their proofs below show. The third, a term of
the sequencer's pointer rotation, is caught since, as described below. The
check then counted 27 of 30 caught in the main draw (90%, one of them by a
run that did not end) and 17 of 20 in the control draw (85%), and passed
both bars (run top-mutants7).

Survivor 18 inverts ``stage2`` of ``u_ring_node.u_settings_ack_sync`` where
it is read (``rtl/hme_sync.v``, line 16). The ring node reads the
synchronized acknowledge only in the XOR with its own delayed copy
``settings_ack_seen``, which then holds the complement as well, so the
detected toggle is unchanged. ``make prove-survivor-18`` proves the mutant
equal to the committed ring node at all 95 of its output bits. The mutant is
a copy of ``hme_sync`` with the inversion, under a name of its own, that only
this instance of a renamed copy of ``hme_ring_node`` takes. The equivalence
checker proves the two equal in both directions, each side once as the
reference and once synthesized, from a reset of one ring cycle with every
other input free. Its proof is unbounded, and registers are not paired, so
the complemented ``settings_ack_seen`` needs no mapping. Each direction takes
about one second. The negative run ``make prove-survivor-18-negative`` puts
the same inversion into the status synchronizer, whose value the status
register returns, and the checker finds a difference at ``ring_out_data[0]``
in frame 6.

Survivor 24 holds bit 6 of the cost mask at 1 in way 13 of
``u_bank2.u_probe`` (``rtl/hme_way_filter.v``, line 129), so a dropped way
can carry bit 6 of its distance as its cost. The sorter's key has the
inverted keep above the cost, so dropped ways rank behind every kept one,
and the fields of a slot without a candidate are masked. ``make
prove-survivor-24`` proves the mutant equal to the committed RTL in two
halves, split at the candidate bus. That bus is all that the sorter reads
from the probe pipeline, and nothing of the sorter goes back into the
pipeline, so the halves together give equal result ports for the bank's
pipeline and sorter. Each half is a miter of a committed and a mutated
copy, closed by k-induction. In the mutated pipeline every way takes a
copied filter that applies the change only where ``WAY`` is 13. Both halves
run in functional mode (``test_mode`` low), start from a reset in the first
cycle with every other input free, and let the registers without reset
power up apart on the two sides. The halves are listed in the following
table.

========================= ========================= ========================== ===== ======
Half                      Assumed                   Proved                     Depth Time
========================= ========================= ========================== ===== ======
Pipeline pair             Nothing beyond the reset  ``candidate_valid`` agrees 4     234 s
(``probe_mask.sv``)                                 in every cycle. Where it
                                                    is set, every candidate
                                                    field agrees except bit 6
                                                    of way 13's cost while
                                                    that way is dropped.
Sorter pair               The pipeline pair's       ``probe_ready``,           4     316 s
(``sorter_mask.sv``)      result, where             ``res_valid`` and
                          ``candidate_valid`` is    ``res_cand_valid`` agree
                          set. The two candidate    in every cycle, the result
                          buses are independent in  fields where ``res_valid``
                          every other cycle.        is set.
========================= ========================= ========================== ===== ======

The two halves run side by side, and the target took 321 s. A half that
reaches the limit of 900 s fails. The pipeline
pair is closed by the lemma that every stage's registers agree wherever
that stage's valid is set, because each stage loads them at the edge that
sets its valid. The sorter pair is closed by these lemmas:

- the stage valids, the FIFO pointers and count and the probe credit agree;
- each sorted group and each merged list is in order on both sides, its
  keep bits agree slot by slot, and its kept slots agree in full;
- the FIFO entries that hold a result agree.

The ages of a probe need not differ. The four-way sort ranks equal keys by
position and the merge takes the first list's item on a tie, so both
networks order any keys, and a kept key never equals a dropped one. The
halves replace a miter of the whole pipeline and sorter, whose induction
step had not finished after 15 minutes at depths of 2, 3, 4 and 8, and on
which the equivalence checker gave no answer.

The negative run ``make prove-survivor-24-negative`` clears the same bit,
which changes the cost of a kept way. It runs three bounded searches, and
each must end at a difference, as the following table shows.

========================== ============================================ =========================
Search                     Copies                                       Difference found
========================== ============================================ =========================
Bank pipeline and sorter   Wired as in the bank, ports only, 30 steps   ``res_mv_x``,
(``cost_mask.sv``)                                                      ``res_mv_y`` and
                                                                        ``res_cost`` at step 19
Pipeline pair              The cleared mutant, candidate bus only,      Way 13's cost at step 11
                           16 steps
Sorter pair                Difference also allowed in a kept way,       ``res_mv_x``,
                           ports only, 16 steps                         ``res_mv_y`` and
                                                                        ``res_cost`` at step 9
========================== ============================================ =========================

The searches leave the lemmas out, so that each trace ends at the compared
outputs, and the first two share the logic that the change cannot reach.
The target took 59 s.


The release run hme_release_5 left four survivors at the top, the pointer
rotation (4) of the main draw and three of the bucket table in the control
draw (96, 98, 105). Each was written as a mutant of a copy of the RTL, in
the one bank and bucket that the check had drawn, and run through the bench
in the four-state simulator at seeds 1, 2 and 3. The results are listed in
the following table.

========= ============================== ============ ==========================================
Survivor  Change                         Caught by    First failure at seed 1
========= ============================== ============ ==========================================
4         The write pointer of bank 1    ``frame``    ``lane 1 carries tag 120 lane 0, next in
          is lost when a bundle with                  bank order is probe tag 127 lane 5``
          eight lanes on bank 1 enters
          an empty sequencer stage at
          queue position 4
96        Bucket 9 of bank 7 never       ``forward``  ``lane 7 result valid=0000 matches no
          records an insert                           allowed table state``
98        Bucket 125 of bank 2 takes a   ``forward``  ``unknown field in the result of lane 2``
          new fill state whenever it
          gets no insert, and keeps its
          state on an insert
105       The BIST address of bank 2 is  None         Proved equivalent at the bucket table
          not cleared by a core reset
========= ============================== ============ ==========================================

Before the new tests, no run sent all eight lanes of a bundle to one bank,
and probes found entries in only a few buckets of each bank. The
``frame`` run now sends such a bundle to every bank after 0 to 7 earlier
probes of that bank, and the ``forward`` run puts two entries into every
bucket and finds both. Survivor 98 fails in the four-state simulator already
in the ``workload`` run, where a probe of bucket 125 of bank 2 reads ways
that were never written and returns unknown fields. The sign-off command
runs the bench in two states, where such ways hold known values. With the
new tests, the sign-off command's bench check passed all twelve runs in two
states at both levels (runs pre-top-bench and pre-bank-bench, commit
81360c7). In the command's own mutant check of run hme_release_6 (commit
59f8b65), in two states, mutant 4 failed ``frame`` and mutants 96 and 98
failed ``forward``. The check then caught 28 of 30 in the main draw and 19
of 20 in the control draw, and its survivors were 18, 24 and 105, each
proved equivalent above.

Survivor 105 holds reset at 0 in the clear of ``bist_address`` in
``u_bank2.u_table`` (``rtl/hme_bucket_table.v``, line 89), so only
``bist_start`` clears the address, while ``bist_element`` and ``bist_phase``
keep the core reset. ``make prove-survivor-105`` proves the mutated bucket
table equal to the committed one at its own boundary, once with the
equivalence checker and once with a miter closed by k-induction, and both
must pass. The mutated copy is ``hme_bucket_table`` under a name of its own,
in which a reset without ``bist_start`` leaves the address on the branch that
it takes without a reset. Both proofs start from a reset of one cycle, with
every other input free.

The checker reads the eight macros as cells of their library and compares
them at their pins, together with every output of the table. Its registers
are free, and those without a reset may power up alike in both designs. The
proof is unbounded and took about 2 s on one thread.

The miter (``tb/formal/bist_address_equiv.sv``) compares the outputs listed
in the following table in every cycle after the reset.

======================================== ==========================================
Compared                                 When
======================================== ==========================================
``probe_pointer``, ``probe_full``,       Every cycle
``write_valid``, ``bist_done``,
``bist_fail``
Macro inputs ``read_enable``,            Every cycle
``read_address``, ``write_macro``
``write_address``, ``write_entry``,      From the first cycle with ``write_valid``
``write_way``
``read_data``                            Every cycle, one shared value
======================================== ==========================================

The write register has no reset and is undefined until the first write, which
``write_valid`` shows one cycle later. A macro's write enable is set only in
cycles with ``write_valid``, so the write data and mask are compared wherever
a macro takes them. The macros are replaced by one shared model, in which
both copies read the same free value. This is sound because a macro with
equal inputs from equal contents returns equal data, and the miter proves
every pin that a macro reads equal. It assumes that the macros of both
designs start with the same contents and resolve a read that meets a write of
the same word alike. The induction is closed by these lemmas:

- every register with a reset other than the address, including the fill
  state of all 128 buckets, agrees in both copies;
- the two addresses agree while ``bist_running`` is 1;
- ``bist_expect``, which has no reset, agrees while ``bist_check`` is 1.

Induction closes at its first step, and the whole target takes about 10 s.
The negative run ``make prove-survivor-105-negative`` clears the address on a
reset alone, not on ``bist_start``, so a second start during BIST begins at
the address where the first stopped. The checker finds a difference at the
read address of the first macro in frame 8. A bounded search without the
lemmas finds it at ``read_address`` in step 4, after a start, one address
step and a second start. The same edit on the reset of ``bist_element`` was
also proved equal by the checker, because the element is likewise read only
while BIST runs, so it cannot serve as the negative run. Only the scan
chains, which are held in functional mode, can show the address.

The sequencer of the first-CU release rule (commit d3b78cc) changed the
numbering of the check's mutants. In runs hme_release_8 and hme_release_9
it caught 28 of 30 in the main draw and 18 of 20 in the control draw, and
its survivors were 18, 24, 94 and 106. Survivor 106 makes the change of
survivor 105 above (``rtl/hme_bucket_table.v``, line 89, in bank 2), so
``make prove-survivor-105`` covers it.

Survivor 94 holds bit 1 of ``pointer + 2'd1`` at 0 in the next state that
bank 0's result slice forms for no beat and no pop (``state_idle``,
``rtl/hme_result_slice.v``, line 63). Without a beat the write pointer does
not step, and the read pointer steps only when the output register is free
and the buffer holds a beat. The output register is free without a pop only
while ``out_valid`` is 0, and the buffer is then empty, since a beat that
finds an empty buffer and a free register goes straight to the register. So
neither step of that state is ever taken. The check names the adder but not
the call, so ``make prove-survivor-94`` writes one copy of the slice with the
read step mutated and one with the write step mutated, each only in
``state_idle`` (``tb/formal/slice_mutant.py``), and the equivalence checker
proves each equal to the committed slice in both directions from a reset of
one cycle, in about one second each. The negative run ``make
prove-survivor-94-negative`` mutates the read step in the state formed for a
pop without a beat, where the buffer is read, and the checker finds a
difference at ``result_beat`` in frame 14.

The top's own modules are also checked by a table of nineteen hand-chosen
mutants (``tb/mutants/top_mutants.txt``, ``make mutants-top``). Each mutant
is killed by the first run that ends with ``BENCH FAIL``. A build error, a
missing verdict or a time-out is an error of the check, and the unmutated
RTL must pass all twelve runs first. A survivor counts as equivalent only
when the proof that ``tb/mutants/top_proofs.txt`` names for it passes. The
check runs that make target with the mutant's name, and a proof that fails,
cannot run or takes more than 600 s leaves the mutant a survivor. The null
mutant of ``make mutants-top-negative`` has no proof, survives and fails the
check. The result is listed in the following table.

=========== ========= ========== ==============================================
Draw        Killed    Equivalent Survivors
=========== ========= ========== ==============================================
Top modules 16 of 19  2          ``seq_front_priority``
=========== ========= ========== ==============================================

A map that names the reference stages' proof for ``seq_probe_bist`` was
tried on a table of the two mutants alone. The target found no reference
stage in that mutant and failed, so the check ended with ``MUTANTS FAIL 0
of 2 killed, 1 proved equivalent, 1 survived, 0 could not run``.

The mutant ``seq_front_priority`` (the last block's dispatch loses to a
bundle's front load in the same cycle) survives. Only a start bundle
released against a known front loads the front, and the barrier releases it
only after the front has reached its CU less one, while that CU's start
block waits for the release. No last block can then be dispatched at the
edge of the load under the interface's order, which was reasoned from the
sequencer and not proved, so ``signoff/pending`` lists the mutant.

``hash_skid_full`` (the recon input stays ready with its skid full) is
killed only by the case of ``core_reset`` whose blocks start in the cycle
after the start bundle's clear against an unknown front (delay 0). The
block taken after the clear is then the start block of the new frame, and
it is lost::

   ERROR ... core cycle 12599: clear meets blocks, delay 0, blocks of CU 2,
   block (20,20): bundle tag 24 lane 0 returned valid=0000, valid=0001
   (-380,-380 c760) expected

5.1 Equivalent mutants
----------------------

Each equivalent mutant is proved at the smallest boundary whose outputs
carry all of the mutated logic that reaches a port. The boundary is built
twice, once from the RTL and once with the mutant's own edit from the
table, under renamed modules. A miter drives both copies from the same
inputs and compares every output, and the proof is closed by k-induction
with the open formal tools. In the same target the equivalence checker
compares the boundary, from a reset of four cycles, against a synthesized
netlist of the mutated copy, and both must pass. In the miters the clock
gates are latch-based models, the clock toggles at every step, and inputs
change only at its rising edge. The proofs are listed in the following
table.

=============== ================================= ================================ ===== ======
Mutant          Boundary                          Target                           Depth Time
=============== ================================= ================================ ===== ======
seq_probe_bist  ``hme_core_control`` and          ``prove-equiv-seq_probe_bist``   3     320 s
                ``hme_sequencer``, joined as in
                the top
ref_group_order Both ``hme_ref_pipe`` stages in   ``prove-equiv-ref_group_order``  8     7 s
                series
=============== ================================= ================================ ===== ======

The depth counts steps of the proof, two for each clock cycle. The time is
that of the whole target, with the checker and the solver side by side.

The term that ``seq_probe_bist`` drops from ``probe_allowed`` is read only
inside the sequencer, and the state that makes it redundant is kept in core
control. The rest of the top sees the pair only through the outputs that
the miter compares, for any input sequence, so equal outputs give equal
ports. The miter holds the reset for the first four cycles (the core
reset's minimum is 112), and compares from the fifth, once the request
synchronizers, which have no reset, are flushed. It runs in functional mode
(``test_mode`` low), as the netlist's equivalence check does, because in
test mode every clock gate is open. Registers without reset are compared
where they are read. The stage's fields are compared in cycles with
``release_bundle``, because the crossbar loads them only then, and the
snapshot counts from the first snapshot after the reset. The induction is
closed by lemmas that the solver proves with the outputs:

- the hold queue's slots are one-hot and its count is a thermometer;
- ``status_enabled`` is never set with ``status_bist_running`` or
  ``status_idle``, the property of ``make prove-bist-enable``;
- every register with a reset, and every clock gate's latch, agrees in both
  copies;
- the input and stage registers agree while they are valid, and each hold
  entry while it holds a bundle.

The reference stages are compared with ``test_mode`` free. The valid output
is compared in every cycle and the data whenever it is valid, because
``ref_out_data`` is undefined while ``ref_out_valid`` is 0 and the data
registers have no reset. The lemma is that between the stages the mutated
copy has the same valid and holds the groups in reverse order.

Each proof has a negative run that must find a difference of the outputs,
in the solver and in the equivalence checker, as the following table shows.

========================================== =========================== =====================
Target                                     Mutated copy                Difference found
========================================== =========================== =====================
``prove-equiv-seq_probe_bist-negative``    The same edit, dropping     ``probe_ready``,
                                           ``enable_applied`` instead  solver at step 7,
                                                                       checker at frame 9
``prove-equiv-ref_group_order-negative``   The first stage reversed,   ``out_data``, solver
                                           the second plain            at step 5, checker at
                                                                       frame 9
========================================== =========================== =====================

The sequencer's negative run leaves the lemmas out and searches 12 steps, so
that its trace ends at a difference of the outputs.

``make prove-bist-enable`` proves the BIST property of the first survivor on
``hme_core_control`` alone, with every input free, and its negative run lets
the enable change while BIST runs. Against the top's synthesized netlist the
equivalence checker gave no answer for either mutant after 11 minutes, which
is why the boundaries are kept small.

6 Layout checks in CI
=====================

At each landing ``make ci`` also checks the routing, the constraints and
the final netlists of both layouts. The checks and the bad input on which
each must fail are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Steps
     - Fails on
     - Negative run and its bad input
   * - ``routing_bank``, ``routing_top``
     - A router marker or wiring fault that ``signoff/pending`` does not list as ``LEVEL:routing``, or a missing report, figure or line that does not parse
     - ``routing_negative``: the bank's fill report with one marker, and its route report without ``wiring_faults``
   * - ``early_bank``, ``early_top``
     - A FAIL of the early sign-off on ``3_4_chains.def``
     - ``early_negative``: the bank's functional SDC with a false path from ``u_missing_reg/CLK`` and one from ``scan_in`` to ``scan_out``
   * - ``equivalence_top``
     - Any result of the equivalence checker but equal
     - ``equivalence_top_negative``: the top's netlist with the input of the ``ring_out_valid`` driver tied to 1

The routing step reads the reports written after detailed routing, after
each incremental routing of the top (``5_3_eco`` to ``5_6_balance``) and
after the fill, whose rule check sees the filled layout.

The early sign-off reads the first DEF after the scan chains are stitched,
because on an unstitched layout it does not judge whether an exception
matches a path.

The top's final netlist is compared with its RTL on ``core_clk`` and
``ring_clk``, with ``scan_en`` and ``test_mode`` at 0 and the scan outputs
removed. Each bank is a black box, compared at its pins, and the bank's
own netlist is proved by ``equivalence_bank``. The top is synthesized
again with its inner stages kept, which guide the checker to the
registers but prove nothing. The checker's guard against pulses on clocks
and resets is off with two clocks, so glitches and crossings between them
are left to the timing and crossing checks.
