.. ============================================================================
.. hme_release_2.rst   Release run with the sequencer's hold queue
.. ============================================================================

=========================================================
Run hme_release_2: make signoff with the hold queue
=========================================================

1 Run
=====

``make signoff`` ran at commit dd34476 in the working checkout, on 8 layout
threads and 4 sign-off jobs, with ``SIGNOFF_ARGS=--record``. The bank's
layout was current and was not rebuilt; the top was rebuilt from synthesis
to GDS, and its netlist equals that of the build of run top_route_6. The
run took 2 h 50 min. The steps ended as listed in the following table
(``build/release/summary.txt``).

================= ======= ======== ===============================================
Step              Result  Time (s) Note
================= ======= ======== ===============================================
layout_bank       PASS           1  current
layout_top        PASS         601  synthesis to GDS
hme_bank          PASS       1,801  SIGNOFF PASS, 27 passed, record N/A
hme_top           OPEN       6,766  SIGNOFF OPEN, 28 passed, mutants open (tool)
gate_checks       PASS         861  scan shift, four-state reset, BIST, virus ratio
mutants_top       OPEN          49  16 of 18 killed, survivors listed
prove_bist_enable PASS           2
prove_ref_order   PASS          25
flat_timing       OPEN          84  15 passed, func setup at SS -6.6 ps, listed
figures           PASS           6
equivalence_bank  PASS          31  final bank netlist equal to the RTL
================= ======= ======== ===============================================

The verdict lines were::

   SIGNOFF PASS hme_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record
   SIGNOFF OPEN hme_top (not signed off): 28 passed; open: mutants; not
   applicable: frozen, antenna, rebuilt, faults, record
   RELEASE OPEN: 3 of 11 steps open, listed in signoff/pending

2 Figures
=========

The top's figures against those of run hme_release_1 are listed in the
following table. ``--record`` rewrote the top's rows of
``runs/signoff.csv``; the bank's rows did not change.

============================== ================ ================
Figure                         hme_release_1    hme_release_2
============================== ================ ================
Setup at SS                    +4.2 ps          +0.5 ps
Hold at FF                     +0.2 ps          +7.7 ps
IR drop, VDD and VSS           1.32%, 1.18%     1.30%, 1.28%
Power at the virus (TT)        435.8 mW         446.0 mW
Synthesized cells              50,994           54,383
Timed endpoints                74,237           82,099
Workload rates                 8.0, 1.0 (*)     8.0, 1.0
Flat setup, ports              -7.4 ps          -6.6 ps
Flat setup, registers          +25.6 ps         +14.3 ps
Flat hold                      +3.9 ps          +1.7 ps
Instances, all levels          300,498          314,452
============================== ================ ================

(*) with reconstruction running ahead of the bundles, which the interface
does not allow.

The worst setup path at SS runs from ``ref_in_data[418]`` to the first
reference-bus stage, and the worst hold path at FF from ``recon_y[3]`` to
the hash generator's input register::

   setup/func/SS pass 0.00051 ns (at least 0), ref_in_data[418] to
   u_ref_stage1.gen_group[6].data[34]$_DFF_P_/D
   hold/func/FF pass 0.007655 ns (at least 0), recon_y[3] to
   u_hash_gen.input_block[524]$_DFF_P_/D
   drop/VDD pass 1.298 % (at most 1.8), 9.09 mV at
   u_ref_stage2.gen_group[3].data[24]$_DFF_P_ (367.227, 127.17)

The flat check's worst port path now runs from the core reset synchronizer
to ``result_valid[2]`` (-6.6 ps) and ``ref_out_valid`` (-3.1 ps), both
listed under flat_port_paths.

3 Not checked
=============

The sign-off command's mutant check failed to build the mutated Verilog
again (BLKANDNBLK), so the top's mutants rest on the own check. The run was
not made from a fresh clone. The CI trial of commit dd34476 in a fresh
clone rebuilt both levels through GDS and passed its 24 steps.
