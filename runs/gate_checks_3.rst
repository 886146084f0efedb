.. ============================================================================
.. gate_checks_3.rst   Virus power ratio with the alternating virus
.. ============================================================================

===================================================
Run gate_checks_3: virus with alternating phases
===================================================

1 Cause
=======

In run gate_checks_2 the virus drew 1.177 times the workload's cell power.
Each bank took one fixed hash, so it read the same bucket with the same
entries in every cycle. Its tag compares, filters, sorter and result lanes
then held their values, and only the lane-to-bank order changed. Flip-flops
and the clock tree, which toggle alike in both runs, made up most of the
power.

2 Fix
=====

The ``virus`` run now alternates every cycle between two phases. In phase 1
the probe hashes and tags are the complements of phase 0's, so each bank
reads two buckets in turn. The two buckets hold entries at different
positions, and the CU, lane and predicted vector change with the phase, so
the vector of every way changes in 19 of its 20 bits, the offset in 18 of
22 and the cost in all 11. Every way still hits and every candidate passes
the filter. Inserts alternate between a block and its inverse, each with
its last four pixels set so that it gets the hash it needs. The reference
bus still inverts every cycle. The sustained workload is unchanged.

3 Result
========

``make gate-checks gate-negative`` ran at commit 79444a7 (testbench of
f5f9889) on the final netlists of build top_route_5::

   PASS scan_shift_simulation hme_bank: every chain whole
   PASS scan_shift_simulation hme_top: every chain whole
   PASS reset_four_state hme_bank: every control output known and 0 in reset, and known after it
   PASS reset_four_state hme_top: every control output known and 0 in reset, and known after it
   PASS bench bist on the final netlist
   PASS virus_power_ratio: 2.033 (at least 1.4)

The negative runs failed as they must (the workload given as both runs
reads a ratio of 1.000). Power at TT over the same 200-cycle window, in mW,
is compared in the following table.

============== ================ ================ =========
Group          Virus, before    Virus, after     Workload
============== ================ ================ =========
Sequential     107.425          178.800          90.431
Combinational  50.027           120.410          37.953
Clock          37.454           37.452           37.186
Cells          194.906          336.662          165.570
Ratio          1.177            2.033            \-
============== ================ ================ =========

The virus run now ends after 1,214 cycles, against 2,419 before, and the
twelve bench runs take 4.1 s of simulation together. The stronger virus
raises the power that the IR analysis carries at both levels, so the
banks' power and both drops were taken again (run hme_top_signoff_4).
