.. ============================================================================
.. bank_synth_1.rst   First synthesis of the bank at both sizes
.. ============================================================================

=====================================
Run bank_synth_1: bank synthesis
=====================================

1 Run
=====

The bank (``hme_bank``) was synthesized from the full RTL at ``WAYS`` = 16
and, for comparison, at 8, with the slow libraries of all three Vt flavours,
the macro as a black box from its Liberty view and the functional
constraints. The top (``hme_top``) was synthesized with the bank as a black
box (run top_synth_1). Cell counts below exclude the macros and come from the
netlists.

2 Results
=========

The counts of both levels are compared with the specification's estimates in
the following table.

========== ====== ======== ========= =========== ====== ========= ==========
Level      WAYS   Cells    Registers Clock gates SLVT   Area um2  Estimate
========== ====== ======== ========= =========== ====== ========= ==========
hme_bank   16     22,452   7,016     167         3.4%   3,780     33,000
hme_bank   8      14,945   5,364     not read    1.3%   2,626     33,000
hme_top    16     44,421   15,503    129         4.0%   7,751     36,000
========== ====== ======== ========= =========== ====== ========= ==========

At 16 ways the bank comes out a third below the estimate, and 8 ways would
take it to less than half, so 16 is the size nearer the estimate. The eight
banks and the top then hold about 224,000 cells against the estimate of
300,000. Placement added 1,923 cells to the bank (port buffers and repair,
run bank_place_1), and the clock tree and hold buffers will add more.

The largest register groups of the bank are the result FIFO
(``u_sorter.fifo``, 2,224 bits), the fill state (``u_table.buckets``, 640
bits) and the read register (``u_probe.read_entries``, 512 bits).

3 Timing by the synthesis estimate
==================================

The bank met its clock by the estimate with no time to spare at 16 ways and
3 ps at 8 ways. The latest path of the estimate ran from
``u_table.bist_fail`` to the output ``bist_fail``.

4 Not checked
=============

Equivalence of the netlists with the RTL was not run in this step.
