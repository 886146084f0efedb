.. ============================================================================
.. top_route_12.rst   Top layout with the first-CU release rule
.. ============================================================================

==============================================================
Run top_route_12: layout with the first-CU release rule
==============================================================

1 Cause
=======

The sequencer changed for the release rule of the first CU after a core
reset (commit d3b78cc), so the top was laid out again from synthesis at 8
threads. The bank did not change. The layout of release 1.0.1 (run
top_route_8) had also missed setup at SS in sign-off by 3.6 ps at the
enable of result slice 3's entry 0 gate, where the flow had read +1.6 ps.

2 Extraction
============

The gap on that end was the extraction alone. The flow's timer read the
end at -3.4 ps on sign-off's SPEF of the same layout, and sign-off's timer
read -3.6 ps. The router's extraction, on the flow's database and on the
final DEF alike, gave the ``result_ready[3]`` port net 19.9 fF (sign-off
20.6 fF) and the core clock's port net about 2 fF less, so the port's
driver read 50.3 ps where sign-off read 67.8 ps. Setting the cut
resistances did not change it. OpenROAD's extractor, run on the final DEF
with the kit's cut resistances, wrote a SPEF identical to sign-off's
except for its date. The top's routed stages now extract that way
(``flow/top/extract.tcl``); the bank keeps the router's extraction.

3 Attempts
==========

The first build with the new sequencer (top_route_10, router's extraction)
ended at -50.2 ps of setup at SS on slice 2's three entry gates. After the
setup stage they stood at -17 ps: the gates stand 47 um from the
``result_ready[2]`` buffer, and slice 2's entry gates are clocked 105 ps
ahead of their flops by a three-level tree behind them, against 70 ps for
the two levels of the other slices. The balance stage then moved each
end's driving buffer beside the gate, which left an OAI21x1 on the long
wire::

   remap30650/Y (OAI21x1_ASAP7_75t_SL)    53.5 ps   (22.1 ps before the move)

The second build (top_route_11) extracted like sign-off and moved the
whole single-load chain (the OAI21 and the buffer). The OAI21 then took
the slow slew of the long wire at its input, and the end read -22.2 ps
against -17.6 ps before. That move was kept only because the stage read
the old slack after moving the cells, which it now reads before.

The build of this record puts two BUFx2 cells ahead of the clock pin of
every result slice entry gate once the trees are built (48 cells), so
that the gate's enable gets some 35 ps back. The entry flops launch only
into the slice's output register, with at least 295 ps of setup to spare
in top_route_11. The balance stage keeps the chain moves, judges each on
the routed and extracted wires and puts back those that do not help; in
this build no end was under its 10 ps margin, so nothing moved.

4 Results
=========

The figures of the three builds are listed in the following table, from
the flow's reports at each corner alone (6_3_slow, 6_3_fast).

======================================== ============ ============ ============
Figure                                   top_route_10 top_route_11 top_route_12
======================================== ============ ============ ============
Extraction of the routed stages          router       sign-off's   sign-off's
Setup at SS, worst (ps)                  -50.2        -22.3        +11.3
Hold at FF, worst (ps)                   +10.6        +10.1        +11.3
Router markers and wiring faults         0            0            0
Cells with taps, without fill            90,284       91,209       95,832
======================================== ============ ============ ============

The worst setup end of top_route_12 at SS is ``result_ready[6]`` to slice
6's ``out_select[1]`` (+11.3 ps), and the entry gates of slice 2 lie above
+14 ps. The command's slack check on this layout (run top12-slack,
``--only slack,clocks``) passed every setup and hold item, and failed
only on the pending row of the old miss, which was then removed. Flat
timing (``make flat-top``) passed all 16 checks: setup at SS +23.9 ps and
hold at FF +7.8 ps. The delay cells raise the core clock's skew over all
flops to 108.6 ps at SS (56.4 ps in top_route_8), against the flat check's
120 ps, and the registers on port paths lie 30.1 ps from the mean arrival
in the flow's clock report, against sign-off's 35.7 ps.

5 Not checked
=============

The flow's figures are not sign-off figures; the release run signs this
layout off. The delay cells' count is fixed at two for every entry gate
and was not judged per gate. The chain moves with their undo were not
exercised in this build, since no end needed one; top_route_11 ran the
move without the undo.
