.. ============================================================================
.. top_route_8.rst   Top layout with the mended sequencer
.. ============================================================================

==========================================================
Run top_route_8: layout of the mended sequencer
==========================================================

1 Cause
=======

The sequencer and the hash generator changed for the release rules after a
core reset (run core_reset_cases_1), so the top was laid out again from
synthesis at 8 threads. The bank did not change.

2 Attempts
==========

The first build (top_route_8a) stopped in the ECO stage after detailed
routing. Its incremental route of 4,265 nets left one short on M4 between
two nets, which the router's windows gave up on, and extraction then
refused the layout::

   [WARNING DRT-9910] 1 violations are left after 17 rounds; this call does not close the route.
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The ECO routing now takes out the wires of the nets that remaining markers
name and routes them again, up to three rounds. One round cleared the
short. That build (top_route_8b) then ended at -4.9 ps of setup at SS, from
``result_ready[3]`` to the enable of the clock gate of result slice 3's
entry 0. The port's wire crosses the south bank (125 ps of slew at the
first buffer), and the OAI21 that alone drives the enable stood 18 um
from the gate, where the enable's setup time (39 ps) follows the slew of
that wire. Resizing any cell of the path made the end worse in a trial on
the balanced database (BUFx12f -5.4 ps, INVx8 -4.9 ps, INVx4 -5.2 ps).

The balance stage now moves a gate that alone drives a port end under
5 ps of setup beside that end, and routes its nets again. With a margin of
0 ps (top_route_8c) it moved one gate and gave +1.3 ps. With the 5 ps
margin (top_route_8) it moved three: the drivers of slice 3's entry 0 and
output gates and of slice 2's output gate.

3 Results
=========

The figures of the three builds are listed in the following table, from
the flow's reports at each corner alone (6_3_slow, 6_3_fast).

======================================== ============ ============ ============
Figure                                   top_route_8b top_route_8c top_route_8
======================================== ============ ============ ============
Router markers after the ECO             0            0            0
Setup at SS, worst (ps)                  -4.9         +1.3         +1.6
Hold at FF, worst (ps)                   +11.1        +11.1        +11.1
Gates moved beside a port end            0            1            3
======================================== ============ ============ ============

Synthesis gave 54,551 cells and 18,925 registers (54,444 and 18,895 in
release 1.0). The final database has 93,347 cells with taps and without
fill, 17.3% SLVT and 82.7% utilization of the spine rows, with no router
marker and no wiring fault after any routing stage. Placement ended at
-0.9 ps, the clock tree's repair at -41.9 ps and detailed routing at
-14.3 ps, which the ECO and port stages then mended. The worst setup path
at SS now runs from ``result_ready[3]`` to the enable of slice 3's entry 0
gate (+1.6 ps), and the worst hold at FF is +11.1 ps. Flat timing (``make
flat-top``) passed all 16 checks: setup at SS +4.2 ps and hold at FF
+7.8 ps, with skew 56.4 ps across the die and 38.0 ps inside a bank.

4 Not checked
=============

The flow's figures are not sign-off figures. The sign-off of this layout
is the release run's, which timed the entry 0 gate's end at -3.6 ps, 5.2 ps
below the flow. A trial on this layout (top_route_9a) also moved the
inverter that alone drives the moved OAI21. The flow then read +5.7 ps on
that end and +4.1 ps as the worst, but the command's slack check (run
fix-slack) failed slice 3's output gate by 0.46 ps, since the shared
inverter ahead of both now drove a longer wire, so the change was not
kept. The setup aim of +10 ps at the port gates is missed,
as in release 1.0, on the ``result_ready`` ends whose wires cross a bank.
