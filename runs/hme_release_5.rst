.. ============================================================================
.. hme_release_5.rst   Release run with the core reset copies
.. ============================================================================

=====================================================
Run hme_release_5: make signoff from a fresh clone
=====================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
3e60b41 with an empty ``build/``, on 8 layout threads and 4 sign-off jobs.
Both levels were built from synthesis to GDS, and the layouts equal those
of top_route_7 and of the two stopped runs before it byte for byte. The
top's sign-off first ended when the disk filled during its DRC, which also
stopped every other run on the machine. After space was freed, the top's
sign-off was run again in the same clone with the same command, on the same
build. The steps ended as listed in the following table
(``build/release/summary.txt`` and the second top log).

================= ======= ======== ===============================================
Step              Result  Time (s) Note
================= ======= ======== ===============================================
layout_bank       PASS          65 synthesis to GDS
layout_top        PASS         466 synthesis to GDS
hme_bank          PASS       1,745 SIGNOFF PASS, 28 passed
gate_checks       PASS         779 scan shift, four-state reset, BIST, ratio 2.032
mutants_top       OPEN          49 17 of 19 killed, survivors listed
prove_bist_enable PASS           1
prove_ref_order   PASS          15
flat_timing       PASS          64 16 of 16 checks, ports included
figures           PASS           4
equivalence_bank  PASS          23 final bank netlist equal to the RTL
hme_top           PASS       7,688 SIGNOFF PASS, 29 passed (second run)
================= ======= ======== ===============================================

With the top's second sign-off the release ends with every step passed but
the own mutant table, which stays open as listed (17 of 19). The verdict
lines were::

   SIGNOFF PASS hme_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS hme_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

2 Figures
=========

The top's figures against those of run hme_release_2 are listed in the
following table.

============================== ================ ================
Figure                         hme_release_2    hme_release_5
============================== ================ ================
Setup at SS                    +0.5 ps          +8.5 ps
Hold at FF                     +7.7 ps          +10.6 ps
IR drop, VDD and VSS           1.30%, 1.28%     1.39%, 1.19%
Power at the virus (TT)        446.0 mW         447.8 mW
Synthesized cells              54,383           54,444
Mutants, main and control      not run (tool)   27/30, 17/20
Flat setup, ports              -6.6 ps          +15.7 ps
Flat setup, registers          +14.3 ps         +25.6 ps
Flat hold                      +1.7 ps          +3.6 ps
Instances, all levels          314,452          309,317
============================== ================ ================

The worst paths and drops were::

   setup/func/SS pass 0.008498 ns (at least 0), result_ready[5] to
   u_probe_xbar.gen_bank[5].u_result_slice.u_out_clock_gate.u_icg/ENA
   hold/func/FF pass 0.010557 ns (at least 0),
   u_probe_xbar.gen_bank[7].u_result_slice.result_beat[34]$_DFF_P_/QN to
   u_probe_xbar.gen_bank[7].u_result_slice.gen_entry[2].data[128]$_DFF_P_/SI
   hold/shift/FF pass 0.010557 ns (at least 0), the same path
   drop/VDD pass 1.3937 % (at most 1.8), 9.76 mV at _059158_ (362.124, 120.69)
   drop/VSS pass 1.1907 % (at most 1.8), 8.34 mV at rebuffer36784 (360.234, 100.98)
   bank setup/func/SS 0.028978 ns, hold/func/FF 0.006236 ns
   bank drop/VDD 0.34657 %, drop/VSS 0.324 % at macro_clock_buffer_3

3 Stopped runs
==============

Two earlier fresh-clone runs built the same layouts and were stopped. Run
hme_release_3 (commit 062d2b0) still had the twelve-run testbench before
the queue test. Its bank signed off, its own checks passed or stayed open as
listed, and its top sign-off passed 25 checks before it was stopped, because
the sign-off command's mutant check had then been seen to catch only 23 of
30 with that testbench. Run hme_release_4 (commit 95ffab3) gave the queue
test a run of its own, and the bank's design check failed::

   FAIL  design       13 of 14 items passed, 53 s
           fail bench/runs: 13 runs (at most 12)

The queue test therefore opens the ``frame`` run, and that run was stopped.

4 Not checked
=============

The top's sign-off is the second one in this clone, after the first ended
on a full disk; nothing that it reads was rebuilt in between. The clone
holds one local change, ``runs/signoff.csv``, which ``--record`` wrote for
the bank, so the hand-off manifest marks its commit dirty. Of the mutant
check's survivors, the sequencer's pointer-rotation term (4) and the three
control-draw survivors in the bank's bucket table (96, 98, 105) were not
analysed.
