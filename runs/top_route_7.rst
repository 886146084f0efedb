.. ============================================================================
.. top_route_7.rst   Top layout with the core reset copies
.. ============================================================================

=====================================================
Run top_route_7: core reset copies and setup margin
=====================================================

1 Causes
========

Run hme_release_2 left two narrow results at the top. Flat timing missed
on two output paths, from the core reset synchronizer's last stage to
``result_valid[2]`` (-6.6 ps) and to ``ref_out_valid`` (-3.1 ps). That
register gated every ready and valid output of the core and also drove
the core's reset, so each port path ran through the reset's buffer tree::

   u_core_reset_sync.stage2$_DFF_P_/QN       52.0   563.4
   rebuffer18662 ... rebuffer20589          151.0   714.4   reset tree
   remap34551/Y (NOR2x1_ASAP7_75t_SL)        37.7   752.1
   result_valid[2] (out)                     41.0   793.1
   slack (flat, func, SS)                           -6.6

The top's sign-off passed setup at SS by 0.5 ps, from ``ref_in_data[418]``
to the first reference-bus stage. The window between setup at SS and hold
at FF was not the limit. Over the 4,513 input ends that sign-off timed at
both corners, setup at SS plus 1.7 times hold at FF was at least 45.8 ps,
and each of the 32 ends under +10 ps of setup had 19 ps or more of hold
at FF. The worst end had +31.8 ps of hold behind two hold buffers (73 ps
at SS). The balance stage had stopped at its 5 ps setup margin, and the
last threshold swaps and the final extraction took the rest.

2 Attempts
==========

Clocking the first reference-bus stage later, within the port skew limit,
was weighed and not tried. It moves setup and hold of every input path of
that stage together, where the balance stage trades them per path and
only where hold has room. The attempts are listed in the following table,
with the flow's reports at each corner alone (6_3_slow, 6_3_fast).

================================== ============ ============ ============
Figure (ps)                        top_route_6  top_route_7a top_route_7
================================== ============ ============ ============
Balance stage setup margin         5            15           15
Core reset copies (RTL)            no           no           yes
Setup at SS, worst                 +0.8         +1.4         +8.5
Setup at SS, reference bus input   +0.8         +10.5        +15.0
Setup at SS, reset gate to a port  \-           +1.4         not listed
Hold at FF, worst                  +9.5         +7.0         +11.4
Balance moves, swaps               59, 9        292, 61      208, 15
================================== ============ ============ ============

Attempt 1 (top_route_7a) raised the balance stage's setup margin from 5 to
15 ps on the old RTL. The reference bus's worst input path moved from +0.8
to +10.5 ps, and the reset gate's path to ``result_valid[2]`` became the
worst (+1.4 ps). Attempt 2 (top_route_7) added the RTL change below.

3 Change
========

The core reset gains a third stage after its synchronizer
(``hme_reset_fanout``), in twelve copies that all take the synchronizer's
last stage: one resets the core, and each of the other eleven gates one
output group (``recon_ready``, ``probe_ready``, ``ref_out_valid`` and the
eight ``result_valid`` lanes). Synthesis keeps the copies apart, and
placement puts each beside the gate that it drives (``gate_stage[2]`` at
x = 403 um beside the ``ref_out_valid`` gate, the core's copy at the
middle of the die). The core now enters and leaves reset on the third
rising edge of ``core_clk``. The interface, the specification and the
testbench moved together, and the testbench's ``core_reset`` and
``reset_phase`` runs fail on the old RTL. The sign-off command's crossings
check passed on this layout (run top-pre7), since the synchronizer's first
stage still feeds one flip-flop.

4 Results
=========

The build of top_route_7 ran at 8 threads. Synthesis gave 54,444 cells
and 18,895 registers (54,383 and 18,883 before). The final database has
86,781 cells without fill, 19.2% SLVT and 82.3% utilization of the spine
rows, and detailed routing ended with no marker.

The flow's worst setup path at SS now runs from ``result_ready[5]`` to the
output clock gate of result slice 5 (+8.5 ps). That pin sits on the south
edge under bank column 1, so its wire crosses the bank on M7 with no room
for a buffer (115 ps of slew at the first cell), and the gate's clock pin
is 140 ps ahead of the register from which the port budget counts, since
the gate stands above its own branch of the tree. Every cell on that path
is already SLVT. This is the figure's limit.

Flat timing (``make flat-top``) passed all 16 checks: setup at SS +15.7 ps
with the ports included (registers +25.6 ps), hold at FF +3.6 ps, skew
59.2 ps across the die and 38.0 ps inside a bank.

5 Not checked
=============

The flow's figures are not sign-off figures. The release run hme_release_5
rebuilt this layout exactly in a fresh clone, and its sign-off figures are
recorded there. A third attempt at the 1.5 ps that the result_ready path
lacks of the +10 ps aim was not made, since each of its cells is already at
the fastest threshold and the rest is the pin's wire across the bank.
