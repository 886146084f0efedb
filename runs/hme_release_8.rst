.. ============================================================================
.. hme_release_8.rst   Release run of the first-CU release rule
.. ============================================================================

===================================================
Run hme_release_8: make signoff from a fresh clone
===================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran once, without a stop, in a
fresh clone of commit 6143e77 with an empty ``build/``, on 8 layout threads
and 4 sign-off jobs. A CI trial ran beside it for its first 35 minutes. It
started with 120 GB free and ended with ``RELEASE OPEN: 2 of 10 steps
open, listed in signoff/pending`` and exit code 1 after 12,819 s. An earlier start on
commit 953b9c3 was cut off when the machine restarted, with the top's
sign-off unfinished and the build folder lost, so every stage ran again
here. The clone and both CI trials of this release were made before the
branch names in three merge messages of the history were renamed, when
commits 6143e77 and da58239 were named 477b6e9 and b0c925c. Their trees
are the same. The steps ended as listed in the following table
(``build/release/summary.txt``).

================= ======= ======== ===============================================
Step              Result  Time (s) Note
================= ======= ======== ===============================================
layout_bank       PASS         101 synthesis to GDS
layout_top        PASS       1,002 synthesis to GDS
hme_bank          PASS       3,175 SIGNOFF PASS, 28 passed
gate_checks       PASS         902 scan shift, four-state reset, BIST, ratio 2.039
mutants_top       OPEN         407 16 of 19 killed, 2 proved, 1 listed survivor
prove_bist_enable PASS           2
flat_timing       PASS          85 16 of 16 checks, ports included
figures           PASS           5 12 of 12
equivalence_bank  PASS          31 final bank netlist equal to the RTL
hme_top           OPEN       9,547 SIGNOFF OPEN, 28 passed, ir open
================= ======= ======== ===============================================

The verdict lines were::

   SIGNOFF PASS hme_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF OPEN hme_top (not signed off): 28 passed; open: ir; not applicable:
   frozen, antenna, rebuilt, faults, record
   RELEASE OPEN: 2 of 10 steps open, listed in signoff/pending

The top's open items were::

   fail drop/VDD: 2.4529 % (at most 1.8), 17.2 mV at rebuffer32056 (360.558, 101.25)
   fail drop/VSS: 2.3274 % (at most 1.8), 16.3 mV at rebuffer32057 (360.936, 100.98)

``--record`` wrote the new figures of both levels to ``runs/signoff.csv``,
which the main line took over after the run.

2 Figures
=========

The top's flow reports of this build match those of run top_route_12
(setup +11.3 ps at SS and hold +11.3 ps at FF, each corner alone, and
95,832 cells), but the DEF of that run was lost with its build folder and
was not compared. The figures of both levels are listed in the following
table against release 1.0.1.

============================== ================ ================
Figure                         hme_release_7    hme_release_8
============================== ================ ================
Bank setup at SS               +29.0 ps         +29.0 ps
Bank hold at FF                +6.2 ps          +6.2 ps
Bank power at the virus        63.59 mW         63.59 mW
Bank IR drop, VDD and VSS      0.42%, 0.46%     0.42%, 0.46%
Top setup at SS                -3.6 ps          +11.5 ps
Top hold at FF                 +10.3 ps         +11.3 ps
Top core_clk skew at SS        51.8 ps          94.1 ps
Top power at the virus         646.67 mW        650.03 mW
Top IR drop, VDD and VSS       2.13%, 1.98%     2.45%, 2.33%
Top coverage, lines, branches  99.6%, 98.4%     99.6%, 98.4%
Top mutants, main and control  28/30, 19/20     28/30, 18/20
Top synthesized cells          54,551           54,572
Virus to workload power        2.031            2.039
Random-spread probe rate       6.35             6.34
============================== ================ ================

The top's worst setup end at SS is ``result_ready[6]`` to slice 6's
``out_select[1]`` (+11.5 ps), as in the flow. The worst drop is at the
output buffers of lane 6's result ports (``result_mv_x[240]`` and its
neighbours, BUFx6f cells in the lowest spine row at x = 359 to 366 um),
where release 1.0.1 had its worst cell within 6 um. The drop there grew by
2.3 mV while the top's power grew by only 3.4 mW, and the cause was not
analysed. The grid was not changed.

The sign-off command's mutant check drew a new set, since the sequencer's
change renumbered the mutants. Its survivors were 18, 24, 94 and 106. 106
is the change of survivor 105 of the earlier releases, and 94 (a result
slice's pointer step in the state formed for no beat and no pop) was new.
Its equivalence proof, ``make prove-survivor-94``, was written after the
run and passed with its negative run (verification plan, section 5).

3 Hand-off
==========

In the same clone ``make handoff`` wrote 22 files of both levels while the
top's sign-off ran its DRC, after its timing items, and its read-back passed
190 checks (setup and hold arcs within 4.3 ps at SS and 3.0 ps at FF). Its
manifest marks the commit dirty, since ``--record`` had changed
``runs/signoff.csv``. ``make activity`` (ratio 2.04 at the top and 2.17 in
the bank) and ``make reports`` followed; the excerpts are in
``runs/hme_release_8_reports.rst``.

4 Not checked
=============

The release run did not run ``make prove-survivor-94``, which did not
exist yet. No drop was computed with the lane 6 output buffers spread, and
the grid under the spine's lowest rows was not changed.
