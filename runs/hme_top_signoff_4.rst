.. ============================================================================
.. hme_top_signoff_4.rst   Whole sign-off runs with the alternating virus
.. ============================================================================

===========================================================
Run hme_top_signoff_4: whole sign-off with the new virus
===========================================================

1 Runs
======

Every run read a copy of the layout of build top_route_5 (the bank of run
hme_bank-full3 and the top of run hme_top-full4), in a checkout of its own,
on 4 jobs. The runs are listed in the following table.

============== ========= ======================= ===============================
Run            Commit    Checks                  Verdict
============== ========= ======================= ===============================
hme_bank-full4 83a9b73   all, old virus          PASS, 28 passed
hme_top-full5  83a9b73   all, old virus          OPEN, 29 passed, mutants open
bank-ir3       79444a7   power, ir               figures of the new virus
top-ir7        79444a7   power, ir               figures of the new virus
hme_bank-full6 61f044a   all                     FAIL on record alone
hme_bank-full7 61f044a   all, --record           PASS, 27 passed
hme_top-full8  61f044a   all, --record           FAIL on levels, mutants open
top-levels1    61f044a   levels                  PASS
============== ========= ======================= ===============================

Run hme_bank-full5 (commit d625316) was stopped while it compiled the
bench, and run hme_top-full6, queued behind it, never started. The first version of the alternating virus built
its sixteen blocks in a loop of constant bounds around a CRC solver, and the
bench compiler unrolled it into one C++ file of 380 MB, which took over 18
minutes and 10 GB to build, once for each bench build of a run. Commit
61f044a keeps that loop and computes each CRC column by shifting, and the
file is 84 MB again. Run hme_top-full7 was stopped for the reason in
section 3.

2 Old virus
===========

At commit 83a9b73 both levels ran every check in one run each. The bank
passed all 28 checks, the bank bench included. The top passed 29 and left
the mutant check open, which does not build at the top (a fault of the
command, listed as a tool item)::

   SIGNOFF OPEN hme_top (not signed off): 29 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, faults

Its DRC took 101 minutes there, against 23 minutes alone in run top-drc1,
because it shared the machine with the other checks.

3 New virus
===========

The virus of run gate_checks_3 draws more power, so the figures that the
record check holds moved. Run hme_bank-full6 passed every check but that
one::

   FAIL  record       18 of 20 items passed
         fail bench_cycles: 1214, recorded as 2419 (within 48.4)
         fail power_mw: 44.904, recorded as 38.372 (within 0.767)

Runs hme_bank-full7 and hme_top-full8 therefore ran with ``--record``,
which writes the new figures to ``runs/signoff.csv`` in place of comparing
them.

Before the whole runs, run so1 (commit f54d12b, bench, coverage and
mutants of the bank) admitted the bank bench: it caught all four BIST
mutants that the top bench leaves alive, in 511 s.

Run hme_bank-full7 ended ``SIGNOFF PASS hme_bank: 27 passed`` (record not
applicable, its 18 figures written). Its mutant check caught 30 of 30 and 20
of 20 with the bank bench; the top-level bench alone, which binds at a
release, catches 30 of 30 and 16 of 20. The drop is 0.347% on VDD and 0.324%
on VSS at 44.9 mW.

Run hme_top-full8 ended as follows::

   FAIL  levels       0 of 1 items passed
         fail hme_bank: build/signoff/hme_bank-full6/report.json says FAIL
   OPEN  mutants      the bench does not build: %Error-BLKANDNBLK ... mutated.v
   SIGNOFF FAIL hme_top (not signed off): 27 passed; failed: levels; open: mutants;
   not applicable: frozen, antenna, rebuilt, faults, record

The levels check took the bank's verdict from the folder of run
hme_bank-full6, which failed only its record check and had been left in the
same output tree beside the passing hme_bank-full7. With that folder moved
out, run top-levels1 passed the check (``hme_bank: hme_bank-full7 says
PASS``). Every other check of hme_top-full8 passed, drc included (5,407 s
beside the other checks). Its main figures are listed in the following
table.

========================= ================ ================
Figure                    hme_top-full5    hme_top-full8
========================= ================ ================
Setup, SS                 +4.2 ps          +4.2 ps
Hold, FF                  +0.2 ps          +0.2 ps
Power at the virus, TT    368.2 mW         435.8 mW
Drop, VDD and VSS         1.10%, 1.16%     1.32%, 1.18%
Coverage, lines           99.6%            99.6%
Coverage, branches        98.6%            98.6%
Bench cycles (workload)   2,419            1,214
========================= ================ ================

The top is not signed off. Between them, runs hme_top-full8 and top-levels1
pass every check but mutants, which stays a tool item in
``signoff/pending``. A whole run that passes levels in one go needs only an
output tree without a failed bank run; it was not run again.
