.. ============================================================================
.. top_ir_2.rst   Growth of the top's drop at the result port drivers
.. ============================================================================

==================================================================
Run top_ir_2: growth of the top's drop at the result port drivers
==================================================================

1 Cause
=======

The release run of 1.0.2 (hme_release_8) read the top's static drop at the
virus power as 2.45% on VDD and 2.33% on VSS, against 2.13% and 1.98% in
release 1.0.1 (hme_release_7), with the top's power at 650.0 mW against
646.7 mW. Both runs had their worst cells among the drivers of lane 6's
result ports, in the spine's lowest rows below bank column 2: in release
1.0.2 ``rebuffer32056`` (BUFx6f, x = 360.6 um, y = 101.25 um) at 17.2 mV,
in release 1.0.1 ``output24343`` at x = 354.6 um, 14.9 mV. This record
finds where the 2.3 mV came from and how the lowest rows were mended.

2 Runs
======

The runs are listed in the following table. All layouts ran at 8 threads
on the bank of release 1.0.2, whose RTL, flow and layout did not change
between the two releases.

========== ===================================================== =========
Run        Layout                                                Commit
========== ===================================================== =========
top_ir_2a  the top of release 1.0.1 rebuilt to GDS               85f6871
top_ir_2b  release 1.0.2 without the entry-gate delay cells, to  6143e77,
           the post-tree repair                                  changed
top_ir_2c  release 1.0.2 with the low M6 pair in the grid stage  6143e77,
                                                                 changed
top_ir_2d  release 1.0.2 with the low M6 pair added after the    c76d723
           post-tree repair
========== ===================================================== =========

Run top_ir_2a reproduced the figures of run top_route_8, the layout of
release 1.0.1: 93,347 cells, 17.3% SLVT, the tree's repair at -41.9 ps and
hold at FF +11.1 ps. ``scripts/port_rows.py`` reads a final DEF and, where
given, a sign-off run's per-instance power (``power/instances.tsv``), and
reports the drivers of one lane's result ports and the power of the lowest
rows; it stops on a DEF without nets (tried on a truncated DEF) and on a
lane without ports.

3 Where the growth came from
============================

3.1 The supply of the lowest rows
---------------------------------

The spine's M6 straps stand every 5.4 um, the first pair at y = 104.05 um
(VSS) and 104.43 um (VDD). The rows from y = 100.71 um up to it take their
current along the M1 and M2 rails to the M5 straps, every 5.4 um for each
net, and up those straps to the first M6 pair, where each M5 strap meets M6
through a via of two cuts. The result ports leave on the south edge, so the
drivers of each lane stand in those rows.

3.2 Lane 6's drivers
--------------------

``scripts/port_rows.py`` read the two final layouts as listed in the
following table (lane 6, 124 ports; row 0 is the lowest; the power is
release 8's sign-off figure per cell, which exists for that layout only).

================================= =============== ===============
Figure                            release 1.0.1   release 1.0.2
                                  (top_ir_2a)     (hme_release_8)
================================= =============== ===============
Drivers, BUFx6f / BUFx3 / BUFx2   31 / 19 / 74    57 / 53 / 14
Drivers in rows 0 to 3, 4 and up  90, 34          111, 13
Pre-drivers in rows 0 to 3        33 of 124       42 of 124
Power in rows 0 to 3, x = 340     \-              1,193.5 uW
to 380 um
================================= =============== ===============

So in release 1.0.2 the lane's ports are driven by larger buffers, packed
into the four lowest rows. The stage databases of release 1.0.2 show when:
in the box x = 350 to 372 um, y = 100.7 to 104.5 um around the worst cell,
225 cells came from placement (0.398 mW), 154 from the post-tree repair
(0.878 mW), and 11 from all routed stages together (0.012 mW, release 8's
per-cell power). The repair's buffers in the box drive the ports directly
(BUFx6f, ``rebuffer320xx``) through BUFx2 pre-drivers (``rebuffer345xx``).

3.3 The changes of release 1.0.2
--------------------------------

The four changes of release 1.0.2 that the layout saw, one by one:

- The routed stages' extraction and the port balance stage: the routed
  stages added 0.012 mW to the box and the balance stage moved no gate, so
  neither placed the current there.
- The entry-gate delay cells: the 48 cells stand at y = 109.9 um and above,
  none in the lowest rows, and draw 0.117 mW in all.
- The new netlist: placement put lane 6's result registers higher (median
  y = 110.2 um, against 107.2 um in release 1.0.1; x about 395 um in both),
  farther from the ports, and the post-tree repair then drove the ports
  with the larger buffers above. The entry-gate delays also changed what
  that repair saw: the tree's mean arrival at SS moved from 512.1 to
  523.2 ps, and the port budgets count from it. Run top_ir_2b, without the
  delay cells, left the repair 62.5 ps short at the entry gates and drove
  the lane's ports with LVT BUFx6f, so it is no layout to compare with, and
  the shares of the placement and of the delays in the heavier repair
  were not separated.

An exploratory estimate, outside the project, weighed the layout alone:
OpenROAD's grid analysis on both final layouts, with each cell at release
8's mean power for its kind of cell (so that the activity is the same),
read 1.80% on VDD for release 1.0.1 and 2.01% for release 1.0.2, worst in
the lowest row in both (x = 91 um and 361 um). The growth is the layout's,
not the activity's.

4 Mend
======

A second M6 pair over the lowest rows: VDD centred at y = 100.944 um and
VSS at 101.328 um, 0.288 um wide as the grid's, across the spine, with the
grid's own vias to every M5 strap of its net (94 a net) and every M7 strap
(47). No row below the first pair is then more than 1.3 um from an M6
strap of either net, and every M5 strap there has a second pair of cuts to
M6.

In run top_ir_2c the pair was drawn in the grid stage. The side pins of
the reference bus, which take the spine's free M6 tracks, then moved, and
with them the placement: the flow's clock skew at SS rose from 94.2 to
115.8 ps. Flat timing read release 8's skew 14.4 ps above the flow's, which
would put this one above the 120 ps allowed across the levels, so the run
was set aside (setup at SS +11.0 ps and hold at FF +9.1 ps, each corner
alone).

In run top_ir_2d the pair is added by a stage of its own
(``flow/top/low_straps.tcl``, stage 4_3_straps) after the post-tree repair
and before global routing. Everything up to that repair is unchanged (its
DEF is byte for byte release 8's), and the router keeps clear of the pair.
Its flow figures are listed in the following table against release 1.0.2's.

================================ ============== ==============
Figure (flow, each corner alone) hme_release_8  top_ir_2d
================================ ============== ==============
Setup at SS                      +11.3 ps       +2.4 ps
Hold at FF                       +11.3 ps       +10.3 ps
core_clk skew at SS              94.2 ps        94.3 ps
Port offset at SS                30.1 ps        32.8 ps
Router markers, wiring faults    0, 0           0, 0
Cells (taps, no fill)            95,832         93,273
SLVT share                       14.7%          13.4%
================================ ============== ==============

The worst setup ends are now the control flip-flops of result slice 5
from ``result_ready[5]``. The same exploratory estimate with release 8's
power per cell (by name where the cell kept it) put the worst drop at
1.85% on VDD and 1.55% on VSS, at clock buffers of the spine's centre
(x = 204 and 269 um) and no longer in the lowest rows. The sign-off
figures of this layout are those of the release run (record
``runs/hme_release_9.rst``).

5 Not checked
=============

The exploratory estimates used OpenROAD's grid analysis with powers
carried over from another layout; they are not sign-off figures and their
scripts are not part of the project. The share of the entry-gate delays
and of the new placement in the heavier port repair was not separated.
The lane's drivers were not spread and the repair was not changed: the
pair mends the supply under them.
