.. ============================================================================
.. hme_release_7.rst   Release run of the mended sequencer
.. ============================================================================

=====================================================
Run hme_release_7: make signoff from a fresh clone
=====================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran once, without a stop, in a
fresh clone of commit 85f6871 with an empty ``build/``, on 8 layout threads
and 4 sign-off jobs. A CI trial ran beside it for its first 35 minutes. It
started with 108 GB free and ended with ``RELEASE FAIL: 1 failed, 1 open of
10 steps`` and exit code 2 after 10,187 s. An earlier start on commit
582bcf8 was stopped after 19 minutes, before any sign-off verdict, to take
in two bench cases. The steps ended as listed in the following table
(``build/release/summary.txt``).

================= ======= ======== ===============================================
Step              Result  Time (s) Note
================= ======= ======== ===============================================
layout_bank       PASS          70 synthesis to GDS
layout_top        PASS         830 synthesis to GDS
hme_bank          PASS       2,703 SIGNOFF PASS, 28 passed
gate_checks       PASS         955 scan shift, four-state reset, BIST, ratio 2.031
mutants_top       OPEN         274 16 of 19 killed, 2 proved, 1 listed survivor
prove_bist_enable PASS           1
flat_timing       PASS          67 16 of 16 checks, ports included
figures           PASS           4 12 of 12
equivalence_bank  PASS          25 final bank netlist equal to the RTL
hme_top           FAIL       7,413 SIGNOFF FAIL, 27 passed, slack failed, ir open
================= ======= ======== ===============================================

The verdict lines were::

   SIGNOFF PASS hme_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF FAIL hme_top (not signed off): 27 passed; failed: slack; open: ir;
   not applicable: frozen, antenna, rebuilt, faults, record
   RELEASE FAIL: 1 failed, 1 open of 10 steps

The top's failing and open items were::

   fail setup/func/SS: -0.003641 ns (at least 0), result_ready[3] to
   u_probe_xbar.gen_bank[3].u_result_slice.gen_entry[0].u_clock_gate.u_icg/ENA;
   1 of 39433 endpoints miss, by 0.003641 ns in all
   fail drop/VDD: 2.1297 % (at most 1.8), 14.9 mV at output24343 (354.564, 101.25)
   fail drop/VSS: 1.9834 % (at most 1.8), 13.9 mV at rebuffer31619 (354.942, 100.98)

``--record`` wrote the new figures of both levels to ``runs/signoff.csv``,
which the main line took over after the run.

2 Figures
=========

The top's layout is byte for byte the DEF of run top_route_8. The figures
of both levels are listed in the following table against release 1.0.

============================== ================ ================
Figure                         hme_release_6    hme_release_7
============================== ================ ================
Bank setup at SS               +29.0 ps         +29.0 ps
Bank hold at FF                +6.2 ps          +6.2 ps
Bank power at the virus        44.90 mW         63.59 mW
Bank IR drop, VDD and VSS      0.35%, 0.32%     0.42%, 0.46%
Top setup at SS                +8.5 ps          -3.6 ps
Top hold at FF                 +10.6 ps         +10.3 ps
Top power at the virus         447.77 mW        646.67 mW
Top IR drop, VDD and VSS       1.39%, 1.19%     2.13%, 1.98%
Top coverage, lines, branches  99.6%, 98.3%     99.6%, 98.4%
Top mutants, main and control  28/30, 19/20     28/30, 19/20
Top synthesized cells          54,444           54,551
Virus to workload power        2.032            2.031
============================== ================ ================

The power of both levels is averaged over the virus's steady section
(353.787 to 641.529 ns) in this run and over the whole run in release 1.0.
The bank's mutant check caught 30 of 30 and 20 of 20, and the top's
survivors are 18 and 24 as before, with 105 set aside by the command's
rule. The flow timed the failing end at +1.6 ps, and the command times bank
3's slice gate paths 4 to 5 ps below the flow, while bank 2's agree within
0.1 ps. The cause of that difference was not found.

3 Hand-off
==========

In the same clone ``make handoff`` wrote 22 files of both levels, and its
manifest marks the commit dirty, since ``--record`` had changed
``runs/signoff.csv``. ``make activity`` and ``make reports`` followed.

4 Not checked
=============

The sign-off of the top was not run again after the setup miss was listed
in ``signoff/pending``. A trial that also moved the inverter before the
failing end's driver (top_route_9a) gave -0.46 ps on slice 3's output gate
in the command's slack check and was not kept.
