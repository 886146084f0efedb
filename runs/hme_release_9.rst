.. ============================================================================
.. hme_release_9.rst   Release run with the low M6 pair of the top
.. ============================================================================

===================================================
Run hme_release_9: make signoff from a fresh clone
===================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran once, without a stop, in a
fresh clone of commit c76d723 with an empty ``build/``, on 8 layout threads
and 4 sign-off jobs. A CI trial ran beside it for its first 43 minutes. It
started with 85 GB free and ended with ``RELEASE OPEN: 2 of 10 steps open,
listed in signoff/pending`` and exit code 1 after 13,125 s. The steps ended
as listed in the following table (``build/release/summary.txt``).

================= ======= ======== ===============================================
Step              Result  Time (s) Note
================= ======= ======== ===============================================
layout_bank       PASS          96 synthesis to GDS
layout_top        PASS       1,402 synthesis to GDS
hme_bank          PASS       3,531 SIGNOFF PASS, 28 passed
gate_checks       PASS       1,050 scan shift, four-state reset, BIST, ratio 2.031
mutants_top       OPEN         411 16 of 19 killed, 2 proved, 1 listed survivor
prove_bist_enable PASS           2
flat_timing       PASS          87 16 of 16 checks, ports included
figures           PASS           4 12 of 12
equivalence_bank  PASS          33 final bank netlist equal to the RTL
hme_top           OPEN       9,503 SIGNOFF OPEN, 28 passed, ir open (VDD)
================= ======= ======== ===============================================

The verdict lines were::

   SIGNOFF PASS hme_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF OPEN hme_top (not signed off): 28 passed; open: ir; not applicable:
   frozen, antenna, rebuilt, faults, record
   RELEASE OPEN: 2 of 10 steps open, listed in signoff/pending

The top's drop items were::

   fail drop/VDD: 2.0751 % (at most 1.8), 14.5 mV at _061680_ (365.877, 123.93)
   pass drop/VSS: 1.6824 % (at most 1.8), 11.8 mV at rebuffer10389 (295.461, 117.72)

``--record`` wrote the new figures of both levels to ``runs/signoff.csv``,
which the main line took over after the run.

2 Figures
=========

The top's layout up to the repair behind the clock tree is that of release
1.0.2: the clone's ``4_2_repair.def`` and its chain reports are byte for
byte those of run hme_release_8. The flow's reports of this build match
those of run top_ir_2d (setup +2.4 ps at SS and hold +10.3 ps at FF, each
corner alone, and 93,273 cells). The figures of both levels are listed in
the following table against release 1.0.2.

=============================== ===================== =====================
Figure                          hme_release_8         hme_release_9
=============================== ===================== =====================
Bank setup at SS                +29.0 ps              +29.0 ps
Bank hold at FF                 +6.2 ps               +6.2 ps
Bank power at the virus         63.59 mW              63.59 mW
Bank IR drop, VDD and VSS       0.42%, 0.46%          0.42%, 0.46%
Top setup at SS                 +11.5 ps              +3.4 ps
Top hold at FF                  +11.3 ps              +10.3 ps
Top core_clk skew at SS         94.1 ps               94.2 ps
Top port skew at SS             30.1 ps               32.8 ps
Top power at the virus          650.03 mW             646.70 mW
Top IR drop, VDD and VSS        2.45%, 2.33%          2.08%, 1.68%
Top drop at lane 6 port drivers 17.2 mV               12.3 mV
Top coverage, lines, branches   99.6%, 98.4%          99.6%, 98.4%
Top mutants, main and control   28/30, 18/20          28/30, 18/20
Top cells (taps, no fill)       95,832                93,273
Flat setup, hold, skew at SS    +23.9, +7.8, 108.6 ps +9.3, +7.8, 106.1 ps
Virus to workload power         2.039                 2.031
=============================== ===================== =====================

The bank's figures are those of release 1.0.2 to the last digit, except
the simulator's time. The top's worst setup end at SS is ``result_ready[5]``
to slice 5's ``out_select[3]`` (+3.4 ps; the flow read +2.4 ps). Flat timing
read +9.3 ps on registers (``u_sequencer.cfg_tile_x0[2]`` into bank 3) and
+9.9 ps on ports (``ref_out_data[317]``).

The drop at lane 6's result port drivers fell from 17.2 to 12.3 mV
(``rebuffer32056``, whose neighbours in the four lowest rows between
x = 340 and 380 um draw 1.17 mW, against 1.19 mW in release 1.0.2;
``scripts/port_rows.py``), and VSS now meets the top's share. VDD misses
it at a new place in the spine's middle rows, at x = 366 um, y = 123.9 um.
There the repair at global routing, which saw other routes once the pair
stood, moved 17 inverters in from 40 to 60 um east (``_061680_`` from
x = 414 um) and sized them up; in the 12 x 6 um box x = 360 to 372 um,
y = 121 to 127 um the cells draw 1.20 mW against 0.93 mW in release 1.0.2,
0.18 mW of it in the moved inverters. In release 1.0.2 the same inverters
stayed within 0.2 um of where placement put them. The drop map is
``runs/hme_release_9_top_drop.png``.

The sign-off command's mutant check left survivors 18, 24, 94 and 106, as
in release 1.0.2; CI proves each equivalent (106 by ``make
prove-survivor-105``, whose change it makes).

3 Hand-off
==========

In the same clone ``make handoff`` wrote 22 files of both levels while the
top's sign-off ran, after its timing items, and its read-back passed 190
checks (setup and hold arcs within 4.4 ps at SS and 3.6 ps at FF, against
5 ps). ``make activity`` (ratio 2.03 at the top and 2.17 in the bank, cell
power) and ``make reports`` followed; the excerpts are in
``runs/hme_release_9_reports.rst``.

4 Not checked
=============

The moved inverters were not put back and the repair at global routing was
not held from moving them, so the top's VDD share stays missed; no layout
with them in place was signed off. The release run did not run the proofs
of the sign-off mutant survivors, which CI runs.
