.. ============================================================================
.. bank_route_1.rst   Routed bank, hand-off views and GDS
.. ============================================================================

==============================================
Run bank_route_1: routed bank and hand-off
==============================================

1 Run
=====

The bank was taken from the placement of run bank_place_2 through scan
stitching, the clock tree of run bank_cts_1, repair, global and detailed
routing, fill, the final database, the hand-off views and the GDS. The only
change against run bank_route_0 is the M5 closure over the macro pin strips.
A build from an empty folder, synthesis included, took 62 s on 8 threads,
and gave the same final DEF, netlist, GDS, views and chain order byte for
byte as the working build. The stage times of that build are listed in the
following table.

===================== ============== =========
Stage                 Make target    Time (s)
===================== ============== =========
Scan chains           route-bank     1.5
Clock tree            route-bank     5.2
Repair                route-bank     7.0
Global route          route-bank     7.7
Detailed route        route-bank     11.4
Fill                  route-bank     0.9
Final database        route-bank     3.2
Abstract LEF          views-bank     3.1
Views SS, TT, FF      views-bank     1.8, 2.9, 2.8
GDS                   gds-bank       1.2
===================== ============== =========

2 Results
=========

The routed bank is described in the following table. The flow's figures
come from its own extraction with both corners loaded. The sign-off figures
come from the timing run below, which extracts the layout afresh and times
each mode and corner alone.

=============================== ================ =================
Figure                          Flow             Sign-off
=============================== ================ =================
Setup WNS at SS                 +28.9 ps         +32.1 ps
Setup WNS at TT                 not read         +112.4 ps
Setup WNS at FF                 +140.9 ps        +144.6 ps
Hold WNS at SS                  +26.7 ps         +26.4 ps
Hold WNS at TT                  not read         +16.7 ps
Hold WNS at FF                  +8.8 ps          +8.4 ps
Setup WNS in shift at SS        not read         +2,784 ps
Flip-flop skew at SS            24.0 ps          24.7 ps
Port registers off the mean     7.4 ps           7.9 ps
Clock pin slew at TT            not read         44.0 ps
Global route overflow           0                not run
Router markers (route, fill)    0, 0             0 (routing check)
Wiring faults                   0                0 opens, 0 shorts
Cells (no fill, taps)           27,074           not run
Cell area                       4,847.6 um2      4,847.6 um2
Utilization                     66.1%            not run
Hold cells                      2,160            not run
=============================== ================ =================

The macros lead the flip-flops by 47.0 to 50.0 ps at SS and by 20.8 to
23.5 ps at FF, and the worst hold slack at a macro input is +17.5 ps at FF
(``wen_in`` of macro 1). The worst setup path runs from
``u_probe.compare_slope[0]`` to the way-15 filter (14 cells, +28.9 ps).

A trial with a hold margin of 6 ps in place of 10 ps (run bank_hold_6)
needed 1,748 hold cells and left +5.9 ps of hold at FF. Flat timing at a
top has read block hold up to 6 ps worse than the block alone, so the
margin stays at 10 ps.

3 Hand-off
==========

The files that the final stage and the view targets write are listed in the
following table. Each corner's view and parasitics come from a session with
that corner alone, from constraints without the input driving cell and with
the test pins free, so that the scan ports keep their arcs.

=================================== =======================================
File                                Content
=================================== =======================================
``final/hme_bank.def``, ``.odb``    Routed and filled database
``final/hme_bank.v``                Netlist without fill and taps
``final/hme_bank.gds``              Layout with the kit's cells; the macro
                                    cell is empty, as the kit has no layout
``views/hme_bank.lef``              Abstract, every used layer closed over
                                    the bank, pins on M5, supply pins on M6
``views/hme_bank_ss.lib``, ``_tt``, Timing views (clock to ``res_valid``
``_ff``                             316, 228 and 179 ps)
``views/hme_bank_ss.spef``, ``_tt``, Parasitics of each view session
``_ff``
``reports/3_4_chains.chains``       Chain order for the scan shift test
=================================== =======================================

4 Sign-off checks
=================

Two partial sign-off runs were made on the final DEF. The timing groups
(5 min 41 s on 4 jobs) ended::

    PASS  electrical   13 of 13 items passed, 145 s
    PASS  slack        36 of 36 items passed, 145 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  clocks       10 of 10 items passed, 340 s
    figures: period_ns=0.714 setup_slack_ns=0.032097 hold_slack_ns=0.008448
    SIGNOFF PARTIAL hme_bank (not signed off): 3 passed; ...

The layout groups (1 min 12 s) ended::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 7 s
    PASS  grid         7 of 7 items passed, 14 s
    PASS  routing      5 of 5 items passed, 70 s
    PASS  macros       7 of 7 items passed, 70 s
    SIGNOFF PARTIAL hme_bank (not signed off): 4 passed; not applicable: antenna; ...

No item failed. Slack into and out of the macros rests on their typical-only
view and is an estimate.

5 Not run
=========

The whole sign-off run, with its function, logic, power, IR-drop, DRC and
LVS checks, was not run. The GDS was not checked by a DRC deck here. The
bank's IR-drop sources at the landing points of the top's M7 straps now
stand in its sign-off configuration, and no IR run has read them yet. The
scan shift simulation through the chains, equivalence of the final netlist
and flat timing with the top were not run. The trace of the chains in the
final database was checked once by hand against the chain report. No ECO
stage was needed.
