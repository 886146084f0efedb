.. ============================================================================
.. integration.rst   Notes for placing the engine in the chip
.. ============================================================================

==================================
Hash Match Engine: Integration
==================================

1 Hand-off views
================

The engine is delivered as one hard macro, ``hme_top``, with the eight
``hme_bank`` partitions inside it. The views are built by make from a clean
checkout and are listed in the following table.

================================ ============================================ =================
View                             File                                         Target
================================ ============================================ =================
GDS of the top, banks merged     ``build/hme_top/final/hme_top.gds``          ``gds-top``
Routed DEF and netlist, top      ``build/hme_top/final/hme_top.{def,v}``      ``route-top``
GDS, LEF of the bank             ``build/hme_bank/final/hme_bank.gds``,       ``gds-bank``,
                                 ``build/hme_bank/views/hme_bank.lef``        ``views-bank``
Liberty of the bank (SS, TT, FF) ``build/hme_bank/views/hme_bank_{ss,tt,ff}`` ``views-bank``
SPEF of the bank (SS, TT, FF)    ``build/hme_bank/views/hme_bank_*.spef``     ``views-bank``
Constraints by mode              ``constraints/hme_top.{func,shift}.sdc``     \-
================================ ============================================ =================

The macro's timing view is typical only, so every figure on a path that
touches it is an estimate. The macro's placeholder energy tables are left
out of the power view, and each macro counts 3 mW.

2 Outline, pins and layers
==========================

The outline is 520.56 x 260.28 um. The engine routes signals up to M7 and
carries power on M8 and M9. The pins lie on the edges in the following
table.

=============================== =========== ===================================
Pins                            Edge        Position
=============================== =========== ===================================
``recon_*``                     North, M7   Centre, x 199.9 to 320.9 um
``probe_*``, ``core_clk``,      South, M7   Centre, x 205.1 to 315.5 um
``core_rst_n``
``result_*``                    South, M7   Lanes ``b`` and ``b+4`` under bank
                                            column ``b``
``ring_*``, ``scan_*``,         South, M7   West end, x 6.5 to 37.5 um
``test_mode``
``ref_in_*``                    West, M6    Spine, y 110.6 to 149.7 um
``ref_out_*``                   East, M6    Spine, y 110.6 to 149.7 um
=============================== =========== ===================================

3 Clocks, resets and test
=========================

``core_clk`` runs at 1.4 GHz and ``ring_clk`` at 100 MHz, asynchronous to
it. Each reset must be held for at least 80 ns with both clocks running. A
reset of one domain alone is allowed at any time and its effect on the other
domain is given in the interface (Hash Match Engine: Interface, section 5).
In functional mode ``scan_en`` and ``test_mode`` must be 0. In shift both
are 1 and both clocks run at 200 MHz. There are 17 scan chains, and chain 16
is on ``ring_clk``. Each ``scan_out`` follows the last flop of its chain, so
it toggles in functional mode and must be ignored there.

Synthesis folds the ``test_mode`` bypass of the core reset synchronizer into
the reset gating of the core registers, so ``core_rst_n`` has timing arcs
to about 1,100 of them in functional mode. With ``test_mode`` at 0 the pin
cannot change them, and the sign-off configuration declares these arcs as
a crossing with that reason. Keeping the bypass as a cell of its own needs
a change to ``hme_reset_sync``, which the frozen bank shares.

The port budgets that the chip must meet are those of the constraints:
0.320 ns on ``recon_``, 0.290 ns on ``probe_``, 0.360 ns on ``result_``,
0.390 ns on the reference bus and 4.0 ns on the ring, each counted from the
mean clock arrival at the engine's registers.

4 Supply
========

The supply is fed by package bumps at 50 um pitch over the whole outline,
in 11 columns and 5 rows, with VDD and VSS alternating along rows and
columns. The bumps land on M9 straps of their own net. The static drop is
given in section 5.

5 Power and IR drop
===================

Power is computed at the typical corner (TT, 0.70 V) from the gate-level
activity of the testbench's ``virus`` run on the final netlists, with every
bank's own netlist in place. The sign-off command averages the activity over
the whole run of 866.99 ns and finds every pin annotated. The virus reads in every bank on every cycle with an insert
every cycle, hits the tag in all ways and toggles the reference bus every
cycle.

The macro has no power model. Its Liberty view is used without the
placeholder energy tables, and each macro counts 3 mW with both ports busy,
which is an estimate. Every power and drop figure below rests on it. The top
counts each bank as a macro of 44.90 mW, the bank's own sign-off figure at
the virus (run bank-ir3, and 44.904 mW again in run hme_release_2), so that
the top's drop analysis draws the banks' current at their landing points.
The power of each level at the virus is listed in the following table (run
hme_release_2).

========== ========== ============= ======= ======= =======
Level      Sequential Combinational Clock   Macros  Total
           (mW)       (mW)          (mW)    (mW)    (mW)
========== ========== ============= ======= ======= =======
hme_bank   10.59      6.72          3.34    24.27   44.90
hme_top    19.19      60.76         6.82    359.20  445.96
========== ========== ============= ======= ======= =======

The bank's macro group reads 24.27 mW, which is 0.27 mW above eight times
3 mW. The report does not break that difference down. The top's macro
group is eight times 44.90 mW.

The limit of 3% per rail holds at 1.25 times the virus power. The drop is
computed at the virus power itself, and static drop is linear in current,
so the limit there is 3% / 1.25 = 2.4% of 0.70 V. The top's analysis feeds
each bank at the same landing points that are the sources of the bank's own
analysis, so the two drops add. The 2.4% is shared as 0.6% in a bank and
1.8% at the top. The drops are listed in the following table (run
hme_release_2).

========== ====== ======= ======= ======== ======================================
Level      Rail   Limit   Drop    Drop     Worst instance
                  (%)     (%)     (mV)
========== ====== ======= ======= ======== ======================================
hme_bank   VDD    0.6     0.35    2.43     ``macro_clock_buffer_3``
hme_bank   VSS    0.6     0.32    2.27     ``macro_clock_buffer_3``
hme_top    VDD    1.8     1.30    9.09     ``u_ref_stage2.gen_group[3].data[24]``
hme_top    VSS    1.8     1.28    8.94     ``output24736``
========== ====== ======= ======= ======== ======================================

The worst drops of the two levels add to 1.64% on VDD and 1.60% on VSS at
the virus power, or 2.06% and 2.00% at 1.25 times it, against 3%. The
percentages are of the typical supply of 0.70 V. No drop was computed at
the slow corner's 0.63 V.

5.1 Activity files
------------------

``make activity`` writes the activity of the virus and of the sustained
workload as VCD into ``build/handoff/activity``. Both come from the
top-level testbench on the final netlists, over the window of the
power-ratio check, 200 core cycles from cycle 600 (428.757 to 571.557 ns).
The top's file holds every net of ``hme_tb.dut``, the banks included, and
the bank's file holds those of bank 0 (``hme_tb.dut.u_bank0``). Each file
is read back by the timer onto the final netlist of its level at TT, and
every pin is annotated. The results are listed in the following table.

========================= ======== ========== ================
File                      Size     Pins       Cell power (mW)
========================= ======== ========== ================
``hme_top_virus.vcd``     1,735 MB 1,304,010  347.65
``hme_top_workload.vcd``  736 MB   1,304,010  170.98
``hme_bank_virus.vcd``    147 MB   119,217    33.21
``hme_bank_workload.vcd`` 57 MB    119,217    15.32
========================= ======== ========== ================

The virus draws 2.03 times the cell power of the workload at the top and
2.17 times in the bank, against at least 1.4. The bank's cell power in the
window is higher than the sign-off's average over the whole run (20.64 mW,
the total less the macro group), because the window holds steady traffic
only. The cell power leaves out the 3 mW macro estimate. No SAIF file is
delivered, since the timer cannot write one and the simulator's activity
count did not finish on one bank over the window in more than 30 minutes.

6 Open items
============

The engine is not signed off. The open items are kept in
``signoff/pending`` and summarized in the README.
