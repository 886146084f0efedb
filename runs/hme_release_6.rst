.. ============================================================================
.. hme_release_6.rst   Release run with the new tests and proofs
.. ============================================================================

=====================================================
Run hme_release_6: make signoff from a fresh clone
=====================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran once, without a stop, in a
fresh clone of commit 59f8b65 with an empty ``build/``, on 8 layout
threads and 4 sign-off jobs, with no other heavy run on the machine. It
started with 103 GB free and ended with ``RELEASE PASS: 10 steps`` and
exit code 0 after 9,618 s. ``make handoff``, ``make activity`` and ``make
reports`` then ran in the same clone. The steps ended as listed in the
following table (``build/release/summary.txt``).

================= ======= ======== ===============================================
Step              Result  Time (s) Note
================= ======= ======== ===============================================
layout_bank       PASS          69 synthesis to GDS
layout_top        PASS         528 synthesis to GDS
hme_bank          PASS       2,324 SIGNOFF PASS, 28 passed
gate_checks       PASS       1,058 scan shift, four-state reset, BIST, ratio 2.032
mutants_top       PASS         365 17 of 19 killed, 2 proved equivalent
prove_bist_enable PASS           2
flat_timing       PASS          79 16 of 16 checks, ports included
figures           PASS           4
equivalence_bank  PASS          26 final bank netlist equal to the RTL
hme_top           PASS       7,224 SIGNOFF PASS, 29 passed
================= ======= ======== ===============================================

The verdict lines were::

   SIGNOFF PASS hme_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS hme_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   RELEASE PASS: 10 steps

``--record`` wrote the same figures to ``runs/signoff.csv`` as run
hme_release_5, so the clone stayed clean.

2 Figures
=========

Both layouts give the figures of hme_release_5 to the last digit, and flat
timing gives the same slacks and skews. The top's figures are listed in the
following table.

============================== ================ ================
Figure                         hme_release_5    hme_release_6
============================== ================ ================
Setup at SS                    +8.498 ps        +8.498 ps
Hold at FF                     +10.557 ps       +10.557 ps
IR drop, VDD and VSS           1.39%, 1.19%     1.39%, 1.19%
Power at the virus (TT)        447.77 mW        447.77 mW
Synthesized cells              54,444           54,444
Mutants, main draw             27 of 30         28 of 30
Mutants, control draw          17 of 20         19 of 20
Own mutants                    17 of 19 killed  17 killed, 2 proved
Flat setup, ports / registers  +15.7 / +25.6 ps +15.7 / +25.6 ps
Flat hold                      +3.6 ps          +3.6 ps
Top sign-off time              7,688 s (rerun)  7,224 s
============================== ================ ================

The worst paths were::

   setup/func/SS pass 0.008498 ns (at least 0), result_ready[5] to
   u_probe_xbar.gen_bank[5].u_result_slice.u_out_clock_gate.u_icg/ENA
   hold/func/FF pass 0.010557 ns (at least 0),
   u_probe_xbar.gen_bank[7].u_result_slice.result_beat[34]$_DFF_P_/QN to
   u_probe_xbar.gen_bank[7].u_result_slice.gen_entry[2].data[128]$_DFF_P_/SI
   drop/VDD pass 1.3937 % (at most 1.8), 9.76 mV at _059158_ (362.124, 120.69)
   drop/VSS pass 1.1907 % (at most 1.8), 8.34 mV at rebuffer36784 (360.234, 100.98)
   bank setup/func/SS 0.028978 ns, hold/func/FF 0.006236 ns

3 Timing audit
==============

The top's configuration now sets ``patience = 4`` (run timing_audit_1). The
audit of the functional mode at SS ran from 12:30:22 to 13:03:40, 33.3
minutes, and that of the shift mode 31.1 minutes, against 54 minutes for
the functional mode in hme_release_5, when the machine was busier. Its
time is spent in the searches from each of the 1,605 inputs, which the
constraints do not set, and the log again holds the 1,000 warnings
STA-1010 between the two asynchronous clocks.

4 Mutant checks
===============

The sign-off command's mutant checks of both levels are listed in the
following table.

===== ======= ================= ==================================================
Level Draw    Caught            Survivors and others
===== ======= ================= ==================================================
bank  main    30 of 30 (100%)   none (96.7% by the bank's own bench alone)
bank  control 20 of 20 (100%)   none (80.0% by the bank's own bench alone)
top   main    28 of 30 (93.3%)  18, 24; mutant 1 proved equivalent by the check
top   control 19 of 20 (95%)    105; mutant 94 set aside by the check's rule
===== ======= ================= ==================================================

Survivor 4 of hme_release_5 died in ``frame`` and survivors 96 and 98 in
``forward``, in two states, by the tests added since::

   4:  ERROR 1463.343 ns core cycle 2050: lane 1 carries tag 84 lane 0, next
       in bank order is probe tag 91 lane 4
   96: ERROR 2357.985 ns core cycle 3303: lane 7 result valid=0000 matches no
       allowed table state
   98: ERROR 2440.809 ns core cycle 3419: lane 2 result valid=0000 matches no
       allowed table state

The three survivors are proved equivalent at the ports outside the check,
by ``make prove-survivor-18``, ``make prove-survivor-24`` and ``make
prove-survivor-105`` (verification plan, section 5). Those targets were
committed after 59f8b65 and did not run in this clone. They ran on the
commits that added them and in the CI trial named in the README.

5 Free space
============

The release script now stops at its start with less than 30 GB free under
``build/``. With the bound raised above the free space it stopped before
any step, with the only line::

   RELEASE STOPPED: 78 GB free under build/release, and a release run needs
   100000 GB; remove clones and build folders that no run reads

CI runs the same stop as a negative step. Before this run, the clone of
hme_release_5, an old CI trial and four scratch build folders were removed.
This run's ``build/`` held 19 GB at the end of the sign-off.

6 Hand-off
==========

In the same clone, ``make handoff`` wrote 22 files of both levels with a
manifest that names commit 59f8b65 and no local change (68 s), after the
top's views passed 190 read-back checks (3,309 ports, arcs within 3.3 ps at
SS and 2.7 ps at FF). ``make activity`` passed with four dumps, every pin
annotated (394 s). ``make reports REPORTS_RUN=hme_release_6`` wrote the
summaries excerpted in ``runs/hme_release_6_reports.rst`` and the drop
maps ``runs/hme_release_6_top_drop.png`` and
``runs/hme_release_6_bank_drop.png``. ``make runs/hme_top_layout.png``
drew a picture equal byte for byte to the one committed.

7 Not checked
=============

The proofs of survivors 24 and 105, and the CI steps that run the proofs
of all three survivors, came after 59f8b65, so this run did not execute
them. No GDS of hme_release_5 was kept to compare byte for byte; the
layouts are judged equal by their figures, chain report and picture.
