.. ============================================================================
.. hme_release_1.rst   First release run from a clean checkout
.. ============================================================================

=====================================================
Run hme_release_1: make signoff from a clean checkout
=====================================================

1 Run
=====

``make signoff`` ran at commit 0aec485 in a fresh clone with an empty
``build/``, on 8 layout threads and 4 sign-off jobs, with
``SIGNOFF_ARGS=--record``. It rebuilt both levels to GDS, ran the sign-off
command on the bank and then on the top in one output tree, and then the
own checks. It took 2 h 28 min. The steps ended as listed in the following
table (``build/release/summary.txt``).

================ ======= ======== ===============================================
Step             Result  Time (s) Note
================ ======= ======== ===============================================
layout_bank      PASS         75  synthesis to GDS and hand-off views
layout_top       PASS        362  synthesis to GDS
hme_bank         PASS      1,908  SIGNOFF PASS, 27 passed, record N/A
hme_top          OPEN      5,659  SIGNOFF OPEN, 28 passed, mutants open (tool)
gate_checks      PASS        765  scan shift, four-state reset, BIST, virus ratio
mutants_top      OPEN         33  14 of 16 killed, survivors listed
flat_timing      OPEN         57  15 passed, func setup at SS -7.4 ps, listed
figures          PASS          3
equivalence_bank PASS         24  final bank netlist equal to the RTL
================ ======= ======== ===============================================

The verdict lines were::

   SIGNOFF PASS hme_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record
   SIGNOFF OPEN hme_top (not signed off): 28 passed; open: mutants; not
   applicable: frozen, antenna, rebuilt, faults, record
   RELEASE OPEN: 3 of 9 steps open, listed in signoff/pending

2 Findings
==========

This is the first run in which the top passed every check but the mutant
check in one run, levels and drc included. The top's levels check read the
bank's run of the same tree, which the release script empties first.

The clean rebuild gave the same files as the working build of the previous
runs. The SHA-256 of both GDS and DEF files, the top's synthesized netlist
and the bank's FF Liberty view matched byte for byte, and ``--record`` left
``runs/signoff.csv`` unchanged. Run hme_bank-full8 (commit dac3070, the
bank alone, without ``--record``) passed all 28 checks, its record check
among them, so the bank's figures also match those recorded. The figures of runs hme_bank-full7 and
hme_top-full8 therefore stand (top setup +4.2 ps at SS, hold +0.2 ps at FF,
IR drop 1.32% and 1.18% at 435.8 mW, bank setup +29.0 ps, hold +6.2 ps).

The top's mutant check failed as before, with signoff 1.6d::

   error run: the bench does not build: %Error-BLKANDNBLK: .../mutated.v:35884:13:
   Unsupported: Blocking and non-blocking assignments to potentially
   overlapping bits of same packed variable: 'hme_tb.dut._35780_'

3 Not done
==========

The design is not signed off, because the top's verdict is OPEN. The three
open steps are the items of ``signoff/pending``. DRC ran on the 287
windows that the command draws, not on the whole die. The proofs ``make
prove-bist-enable`` and ``make prove-ref-order`` joined the release run
after this run, at commits 245faa2 and 30d79b2, and were not part of it.
