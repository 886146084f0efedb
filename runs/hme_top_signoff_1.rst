.. ============================================================================
.. hme_top_signoff_1.rst   Whole sign-off runs of both levels
.. ============================================================================

==============================================
Run hme_top_signoff_1: whole sign-off runs
==============================================

1 Runs
======

Each level had one whole ``signoff run`` on 3 or 4 jobs, from a checkout of
a fixed commit that shares the build folder. The top's run (hme_top-full2)
took the layout of run top_route_3 at commit 9c234c1, and the bank's
(hme_bank-full2) the bank of 22,695 cells at commit 25bb07d. The earlier
whole runs hme_bank-full and hme_top-full are recorded in ``runs.csv``.

2 Top
=====

The top's run ended as follows::

   PASS  placement, size, structure, design, grid, crossings, macros, lvs,
         rtl, parasitics, electrical, slack, corners, power, equiv,
         coverage, bench, routing, gatesim
   OPEN  mutants      the bench does not build: %Error-BLKANDNBLK ... mutated.v
   FAIL  ir           drop/VDD: 5.4566 % (at most 1.8), 38.2 mV at u_bank5 (195.48, 54.993)
                      drop/VSS: 5.4334 % (at most 1.8), 38 mV at u_bank6 (325.08, 55.377)
   FAIL  constrained  port_hold: core_rst_n, ring_rst_n (shift SDC, mended in 2e747c3)
   drc                still running after 95 minutes, no result

The worst setup slack at SS is +8.5 ps and the worst hold at FF +4.3 ps, in
both modes. The flow read +20.4 and +8.9 ps on its own extraction. Every
check on the final netlist passed once the testbench stopped checking
``scan_out`` in functional mode.

The IR drop is the one measured miss. The worst points lie in the south
banks, 40 to 60 um across from the nearest bump column of their net, so the
current runs sideways on the M8 straps (1.6 um wide, one strap of a net
every 10.8 um) and on the thin M9. A denser or wider M8 and M9 mesh was not
tried in this run.

The run used the shift constraints from before commit 2e747c3, whose reset
ports carried an input delay with hold cut. The early check refused that
(``constrained``), and the fix was checked by an early run (chk-top-early2)
and not by a whole run.

3 Bank
======

The bank's run ended ``SIGNOFF PASS hme_bank: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, goals, faults``. Its figures equal those
of run hme_bank-full within the 2% that the record check allows: setup
+29.0 ps at SS, hold +6.2 ps at FF, 38.4 mW at the virus, IR drop 0.31% on
each rail, DRC and LVS clean, every bench, coverage, gate-level and mutant
check passed (mutants 30 of 30 and 16 of 20). The bank is signed off at
commit 25bb07d.

4 Not run
=========

The top's DRC had not ended when this record was written, so the run has no
verdict line and the top's GDS has not been judged by the kit's rules. The
top's mutants cannot run (see ``signoff/pending``). No whole run was made
after the last constraint change.
