.. ============================================================================
.. bank_ir_2.rst   Bank IR drop within its share
.. ============================================================================

==============================================
Run bank_ir_2: bank IR drop within its share
==============================================

1 Run
=====

The bank was rebuilt from floorplan to GDS on 4 threads with the netlist of
run bank_route_1 (22,531 cells), with two changes to the power grid against
run bank_ir_1, and the sign-off groups ir, power, grid, routing and slack
were run on it. Both rails now drop 0.31% at the virus power::

    PASS  routing      5 of 5 items passed, 157 s
    PASS  power        3 of 3 items passed, 372 s
    PASS  ir           2 of 2 items passed, 422 s
            note: static, with ideal supplies: VDD at the 187 points of power.sources; VSS at the 187 points of power.sources
    figures: wire_length_um=2.1013e+05 power_mw=38.224 period_ns=0.714 setup_slack_ns=0.02677 hold_slack_ns=0.006687

2 Change
========

A row-end pair now keeps 0.192 um (one strap and its spacing) from a
regular pair, which the grid builder accepts, and the grid stage stops with
an error if any row-end strap is missing after the grid is built. Six row
ends got a pair. The west end of column 0 is served by a regular pair
0.53 um inside it.

The regular M5 pitch went from 5.4 to 2.7 um per net, half the M6 pitch.
A buffer drawing the current ``I`` midway between two pairs at the pitch
``P`` loses about ``I (r P / 4 + R / 2)`` on top of the grid below it, with
``r`` = 28 ohm/um for the two rails and ``R`` of about 20 ohm for one stack
from M2 to M5. At 66 uA that is 3.2 mV at 5.4 um and 1.9 mV at 2.7 um. The
M6 straps and the landing points of the power sources did not change.

3 Results
=========

The drops and the layout figures of the three runs are compared in the
following table. Drops and slacks are sign-off figures, and the rest come
from the flow.

========================== ================ ================ ================
Figure                     bank_route_1     bank_ir_1        bank_ir_2
========================== ================ ================ ================
VDD drop                   1.54% (10.8 mV)  1.42% (9.97 mV)  0.31% (2.19 mV)
VSS drop                   1.31% (9.17 mV)  1.32% (9.21 mV)  0.31% (2.14 mV)
Median pin drop (VDD)      0.68 mV          0.58 mV          0.37 mV
``macro_clock_buffer_6``   10.76 mV         9.97 mV          1.70 mV
``clkbuf_0_core_clk``      9.17 mV          9.21 mV          1.67 mV
``clkbuf_leaf_5_core_clk`` 3.50 mV          3.49 mV          1.55 mV
Power                      38.19 mW         38.19 mW         38.22 mW
Setup WNS at SS            +32.1 ps         +25.4 ps         +26.8 ps
Hold WNS at FF             +8.4 ps          +8.9 ps          +6.7 ps
Router markers             0                0                0
Global route usage M3, M4  26.6%, 26.2%     27.3%, 26.3%     29.6%, 27.0%
Global route usage M5      19.8%            19.9%            20.0%
Cells (no fill, taps)      27,074           27,100           27,043
Hold cells                 2,160            not read         2,154
Flip-flop skew at SS       24.0 ps          not read         25.4 ps
========================== ================ ================ ================

The worst points of both rails now lie over the macros (2.19 mV at macro 5
on VDD and 2.14 mV at macro 0 on VSS), where each macro draws its 3 mW
through the M6 straps and its own M5 grid. The worst cell is ``macro_clock_buffer_3``
at 2.11 mV. The denser M5 took 5% of the M3 and M4 routing resource and 10%
of M5, and global routing still ended without overflow.

The worst setup path runs from ``u_probe.ways[9].u_way.filter_distance_y[0]``
to ``u_probe.ways[9].u_way.cost[9]`` (+26.8 ps at SS). The worst hold path is
the scan connection from ``u_table.bist_mismatch[3]`` to
``u_probe.ways[7].u_way.compare_mv_x[4]`` (+6.7 ps at FF). The grid changed
the placement, and hold lost 1.7 ps against run bank_route_1 although the
flow still repairs to 10 ps.

4 Trials not kept
=================

On the 5.4 um pitch with the row-end pairs of section 2, the clock stage
moved each tree buffer along its row to cover the nearest pair, so that
``clkbuf_leaf_5_core_clk`` and its like sit on a via stack. The stage moved
272 of 276 buffers by up to 5.3 um, and the tree paid for it: skew at SS rose
from 23.8 to 30.8 ps, above the tree's aim of 30 ps, the mean arrival rose
by 9 ps, and hold at the route stage fell to +4.3 ps at FF. The denser grid
reaches a lower drop without touching the tree, so the move was dropped.

5 Not run
=========

Only the five sign-off groups named above were run. The clock group, with
its skew and port register checks, was not run on this layout; the flow
reads the port registers 10.3 ps off the mean clock arrival at SS (7.4 ps
in run bank_route_1). DRC, LVS, electrical, corners and the function and
logic groups were not run either. Flat timing with the top and the top's
IR run were not run.
