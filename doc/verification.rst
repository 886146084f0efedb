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

A bundle released with the front unknown (the first one after a core reset or
an enable) has the last clear as its lower bound. The clear of a frame stands
just before the frame's first block. A result must equal the ranking of one
table state between the bounds under the settings of its barrier. Where a
settings transfer can meet the barrier, either value is allowed, but every
result after one barrier must fit the same value.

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
``recon_ready``,                 0 from the third rising edge after the
``probe_ready``,                 domain's reset falls to the second after it
``ring_in_ready``                rises
``result_valid``,                0 from the fourth rising edge after the reset
``ref_out_valid``,               falls to the second after it rises
``ring_out_valid``
``ref_out_*``                    ``ref_in_*`` two core cycles earlier
``ring_out_*``                   Passing requests with ``hops`` less one,
                                 responses unchanged, own responses in
                                 arrival order, held until taken
``scan_out``                     0
All outputs                      No unknown value after the first reset, data
                                 fields checked only while their valid is 1
``PROBES``, ``INSERTS``,         Equal to the bench's counts since the last
``RESULTS``                      core reset, read after a snapshot at the end
                                 of every run
================================ ==============================================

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
     - Balanced bundles of eight lanes every cycle, four for each 2x2 CU, recon eight CUs ahead, one block every cycle, random reference beats
     - Every result, and the rates over a steady window of 2,000 cycles
     - DR-09
     - ``probe_rate`` 8.0000, ``insert_rate`` 1.0000
   * - ``latency``
     - 24 single-lane bundles, one at a time, with the front already reached
     - Every result, and ``idle_latency`` of at most 20 cycles
     - None
     - ``idle_latency`` 15
   * - ``virus``
     - One insert every cycle into a full bucket of each bank, eight probes every cycle from CUs where every candidate passes the filter, every reference bus bit toggling every cycle
     - Every result with 16 hits, and the reference bus
     - None
     - 2,419 cycles
   * - ``random``
     - Uniformly random banks with every lane valid, then random CU sizes and lane valids, gaps on recon and probe, random ``result_ready`` per lane, passing ring packets and a frame change
     - Every result, ring packets in order, and ``random_probe_rate`` over 900 cycles of the first part
     - DR-09
     - ``random_probe_rate`` 6.3378
   * - ``frame``
     - Frame changes after CU 99 and CU 199 with CU numbers running through 255, the start bundle of CU 100 offered while CU 99 is being reconstructed, and a start bundle with no lane
     - No start bundle answered before its front, and no entry of an old frame seen
     - DR-01, DR-13
     - 1,858 cycles
   * - ``core_reset``
     - Core resets in mid-traffic followed by a bundle in the first cycle after reset at CU 40, 170, 250 and 100, and a reset after a start bundle's clear and before its first block
     - No deadlock, an empty table after reset, ``core_in_reset`` with BIST and snapshot refused during reset, and the enable back without a write
     - DR-02, DR-15
     - 3,329 cycles
   * - ``ring_reset``
     - Odd numbers of settings writes and BIST starts, ring resets 0 to 6 ring cycles after the node takes a write, with the engine enabled and disabled, and a core reset during a transfer
     - The core keeps its enable, table and settings and sees no BIST start, the ring registers return to their reset values, and writes are accepted after the core reset
     - DR-03, DR-16
     - 9,380 cycles, 7 phases
   * - ``bist``
     - A BIST start under traffic, a disable while a bundle waits for its front, and BIST after disable with valid held on both inputs and an enable written during BIST
     - Refused and flagged with results unchanged, idle reached, inputs closed through BIST, a pass, an empty table after it, and the enable applied only after BIST
     - DR-04, DR-14, DR-18
     - BIST done within 1,625 cycles
   * - ``settings``
     - Register reads and writes, back-to-back writes, writes near frame starts, two snapshots back to back
     - Reset values, status 2 for unlisted and read-only registers, status 1 while busy with nothing changed, and new bounds applied at the next barrier
     - DR-05
     - 3,434 cycles
   * - ``reset_phase``
     - Core, ring and both resets of 80 ns at random phases during random traffic with every valid held high
     - Readies 0 and nothing accepted in reset, and the held transfers taken after reset
     - DR-06, DR-12, DR-17
     - 3,165 cycles
   * - ``forward``
     - Sixteen inserts fill a bucket, the seventeenth and the bundle that must see it 0 to 3 cycles apart in both orders, and more evictions while the result lane is stalled for 40 cycles
     - Every result, with six of eight lanes on one bank backed up behind the stalled lane
     - DR-07
     - 1,466 cycles
   * - ``filter``
     - The 120 cases of ``tests/cases/filter_cases.hex`` through the engine, one frame for each run of equal settings
     - The bench's functions against both case files, and each case's keep and cost in the engine's result
     - DR-08
     - 16,035 cycles, 120 cases

All twelve runs pass at the default seed and at seeds 2 to 5. They take
2.4 s of run time in Verilator together. They also pass in the four-state
simulator, and five of them from a random initial state of the design.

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
- Whether an enable written while the engine is already enabled makes the
  front unknown is left open. The bench sends no bundle between such a write
  and the next start bundle, so both readings give the same results.
- A data output may be unknown while its valid is 0, and the bench does not
  judge outputs before the first reset has ended.
- A start block of CU ``k`` passes once any bundle of CU ``k`` or later has
  been released. The bench therefore never gives a frame's first CU the number
  of a CU that was probed in the frame before. If it does, the start block can
  pass ahead of the new clear and be emptied by it.

4 Not covered
=============

The following items are not tested by the bench.

- Scan shift and test mode, which other scripts cover.
- ``WAYS`` of 8, because the bench does not override parameters.
- A BIST that finds a fault, since no macro fault can be injected at the
  ports.
- Metastability and clock ratios other than the nominal ones. The crossings
  are checked at one ratio with phases that vary by run.
- The exact one-cycle visibility rule at the bank's own ports. The top ports
  allow a range of prefixes, which the ``forward`` run narrows.
- A start block held at the recon input across a disable.
- Counter wrap at 2^32, and frames wider than the walk of the runs.
- A spurious settings transfer after a ring reset while the engine is
  disabled, which the settings written before re-enable would hide.
