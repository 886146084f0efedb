.. ============================================================================
.. design_review.rst   Review findings, fixes and their covering tests
.. ============================================================================

=====================================
Hash Match Engine: Design Review
=====================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Each finding that could be shown with a failing case is listed in the
following table with its fix and the test or run that covers it. DR-01 to
DR-12 come from the first review of the plan. DR-13 to DR-18 come from a
second review, and each of them also held against the plan as first written.
The testbench runs named here are described in the verification plan
(Hash Match Engine: Verification, section 2), and the status of each run is
kept there and in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The front is not reloaded at the frame clear. With the front at 100
       and numbering restarting at 0, the bundle of CU 1 is released before
       any block of CU 0. With the front at 200 the bundle deadlocks.
     - High
     - CU numbers run on across frames, and the clear waits until the front
       has reached the start bundle's CU less one (superseded by DR-13).
     - Message model; bench run ``frame`` (frame changes after 100 and 200
       CUs)
   * - DR-02
     - A core reset in mid-frame sets the front to a constant, and for half
       of the CU numbers the first bundle after reset waits forever.
     - High
     - After a core reset the front is unknown. The bundles of the first CU
       after the reset are released without waiting for a block, and the
       bundles of later CUs wait until a last block makes the front known
       (enable superseded, see section 2).
     - Message model; bench run ``core_reset``
   * - DR-03
     - A reset of one domain alone flips a toggle and fires a BIST start or
       a settings transfer on the other side.
     - High
     - Each reset is synchronized into both domains. Receivers are held idle
       while either reset is asserted and track their synchronizer output.
     - Bench run ``ring_reset``, swept over each ring-cycle phase
   * - DR-04
     - A BIST start under traffic empties the table while the front still
       counts the inserts, and meets traffic at the macro ports.
     - High
     - An enable bit. Disable drains both inputs and sets idle. BIST starts
       only while idle and is otherwise refused and flagged.
     - Message model; bench run ``bist``, on RTL and the final netlist
   * - DR-05
     - Settings sampled at the barrier without an acknowledge can load a mix
       of old and new bits.
     - Medium
     - Request and acknowledge with data held in the ring, refused writes
       while busy, a shadow in the core applied at the barrier.
     - Bench run ``settings``; crossings listed as qualified
   * - DR-06
     - A synchronous reset lets a port accept a transfer as reset is
       asserted, and the transfer is lost.
     - Medium
     - Every ready output is gated by its domain's synchronized reset, which
       also resets the logic at the same edge (see DR-17).
     - Bench run ``reset_phase``
   * - DR-07
     - Result back-pressure lets a waiting probe's forwarding set change, so
       the probe sees an old entry.
     - High
     - The forwarding set is captured at the macro read, nothing stalls
       between the read and the result FIFO, and probes are accepted only
       against FIFO space.
     - Bank cycle model; bench run ``forward``
   * - DR-08
     - The filter tests the 8x8 sub-block. A 16x16 CU at (0,64) with lane
       (8,72) matching (0,8) passes, but the CU's own block lands at (-8,0).
     - High
     - The bundle carries the CU's position and size, and the filter tests
       the CU's own block.
     - Reference model tests; bench run ``filter``
   * - DR-09
     - Eight probes per cycle cannot hold under uniformly random hashes.
     - Decision
     - Evenly spread hashes are defined per window of four bundles. The
       random rate is measured and reported, not a target.
     - Bench runs ``workload`` (balanced) and ``random``
   * - DR-10
     - The bank's M6 straps are counted in neither IR run.
     - High
     - The top's M7 straps cross each bank at a fixed pitch and offset, and
       the bank's sign-off feeds its grid at those landing points. The
       bank's abstract cuts its supply pins to the landing points, so that
       the top's analysis feeds each bank there too.
     - Bank IR runs ``hme_bank-ir2`` and ``hme_bank-full`` (0.31% on each
       rail); top runs ``top-ir6`` and ``hme_top-full4`` (1.10% VDD, 1.16%
       VSS), record ``top_ir_1``; with the alternating virus, runs
       ``bank-ir3`` (0.35%, 0.32%) and ``top-ir7`` (1.32%, 1.18%)
   * - DR-11
     - Hold buffers at the 1,152 macro inputs are missing from the size and
       strip budgets.
     - Medium
     - Macro clock pins on an early branch, about 50 ps ahead of the
       flip-flops. Remaining hold buffers are counted.
     - Bank clock tree run ``bank_cts_1``
   * - DR-12
     - The minimum reset length was given two ways.
     - Low
     - 8 ring cycles (80 ns, 112 core cycles).
     - Bench run ``reset_phase``
   * - DR-13
     - The new frame's clear can overtake the old frame's last blocks. Frame
       A ends with CU 99 still in reconstruction when frame B's start bundle
       (CU 0) arrives. The table is cleared, CU 99's blocks enter the new
       frame's table, and the front jumps to 99.
     - High
     - CU numbers run on across frames. The clear waits until the front has
       reached the start bundle's CU less one, except while it is unknown.
     - Message model; bench run ``frame`` (start bundle while the last CU is
       in reconstruction)
   * - DR-14
     - Disabling hangs when an accepted bundle waits for its front. The
       recon input is closed, so the front never moves and idle never sets.
     - High
     - Disable closes the probe input at once and the recon input only when
       every accepted bundle has been released.
     - Message model; bench run ``bist``
   * - DR-15
     - A core reset early in a frame leaves both inputs deadlocked. The
       record of the clear is lost, the start block of CU 0 waits for a
       clear that only the next frame brings, and the bundle of CU 2 waits
       behind it.
     - High
     - A recon start block of CU k passes once a bundle of CU k or later has
       been released since the last reset or enable (extended, and enable
       superseded, see section 2).
     - Message model; bench run ``core_reset``
   * - DR-16
     - A core reset during a settings transfer blocks all later writes. The
       core sees no event after reset, so no acknowledge comes and the ring
       refuses every write until it is reset too.
     - Medium
     - The ring abandons a transfer or snapshot when it sees the core in
       reset, and sends the settings and enable again (and restarts a
       snapshot) when it sees the core leave reset.
     - Bench run ``ring_reset``
   * - DR-17
     - An asynchronous reset assertion reaches running logic. Shadow bits
       load unevenly near a ring reset, and the ready outputs drop at any
       moment into running neighbours.
     - Medium
     - Both edges of each reset are synchronized in every receiving domain,
       and that one signal drives the crossing logic, the synchronous reset
       and the ready gating.
     - Bench run ``reset_phase``; crossings check
   * - DR-18
     - Nothing prevents an enable during BIST. Inputs open while March C-
       runs, probes read test patterns and the final emptying deletes
       counted inserts.
     - High
     - Both inputs stay closed from the BIST start until the table has been
       emptied. An enable written meanwhile takes effect then.
     - Message model; bench run ``bist``

2 Findings of the models
========================

The message model (Hash Match Engine: Ordering Models, section 5) found five
more faults of the ordering rules, all at a core reset or an enable. Each is
listed in the following table with the decision of that document's section 6
that fixes it. The decisions are stated in the specification (Hash Match
Engine: Specification, sections 4.1, 4.3 and 4.4) and the interface document
(Hash Match Engine: Interface, sections 2.2, 4.2 and 4.3), and the sequencer
and hash generator implement them. The message model passes with them. Each
finding has a case of its own in a bench run, and the status of each run is
kept in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``FAULT_FRONT_WAITS_BUNDLE``
     - After a core reset the last block of CU 1 is dispatched before the
       bundle of CU 1 is released. The bundle loads the front with 0, behind
       that block, and the start bundle of CU 2 waits forever.
     - High
     - The front becomes known at the first last block dispatched after a
       core reset (decision 1). A bundle released with the front unknown
       leaves it unknown, and only a start bundle loads a known front.
     - Bench run ``core_reset`` (core reset, then the last block of a CU
       before any bundle, then a frame change). The message model's mode
       decision offers a CU's blocks only after its results, so the model
       no longer reaches this case.
   * - ``FAULT_START_WAITS_RELEASE``
     - A core reset discards the start bundle of CU 2. The bundle of CU 3
       waits for the front to reach 2, and the start block of CU 2 waits for
       a released bundle. Deadlock.
     - High
     - A start block of CU k also passes once the bundle that waits for
       release is later than the start bundle of CU k, and while no bundle
       has been accepted since the reset (decision 2). The sequencer keeps
       one limit register for the first two cases.
     - Message model; bench run ``core_reset`` (core reset while a start
       bundle is held, then its start block and the next bundle)
   * - ``FAULT_NO_BLOCK_CLEAR``
     - A core reset at a frame change discards the old frame's held bundle.
       A block of the old frame is inserted after the new frame's clear, and
       a later bundle of the new frame matches it.
     - High
     - A start block that finds blocks dispatched since the last clear or
       core reset dispatches a clear ahead of itself (decision 3). The hash
       generator keeps one flag for this. The first CU's bundles released
       with the front unknown and no start bundle since the reset have no
       visibility guarantee (decision 7).
     - Message model; bench run ``core_reset`` (core reset at a frame
       change with the old frame's last CU in reconstruction)
   * - ``FAULT_FIRST_CU_WAITS``
     - After a core reset that follows two ended CUs, the first bundle
       released leaves the front unknown and the next bundle of its CU
       waits for a last block. The only one still to come is its own CU's,
       which mode decision offers after the bundle's results. Deadlock.
     - High
     - While the front is unknown, every bundle of the first CU after the
       reset is released at once, and after a clear sent against the
       unknown front the bundles of that CU wait for no block until its
       own last block (decisions 7 and 11). Bundles of later CUs wait for
       the front.
     - Message model; bench run ``core_reset`` (the first CU's two bundles
       after a reset, as CU 100 behind a start bundle and as CU 2 going
       on, with the blocks offered after the four results)
   * - ``FAULT_ENABLE_FORGETS``
     - Enable sets the front unknown. A bundle waits through a disable while
       the last block of its own CU is dispatched, and on enable it loads the
       front behind that block. The next start bundle waits forever.
     - High
     - Enable changes neither the front nor the record of released bundles
       (decision 4). CU numbers run on across a disable, BIST and enable.
     - Message model; bench run ``bist`` (disable while bundles wait, their
       blocks taken before the enable, then a frame change)
