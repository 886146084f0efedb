.. ============================================================================
.. hme_top_signoff_2.rst   Sign-off runs of the top on the dense grid
.. ============================================================================

=================================================
Run hme_top_signoff_2: sign-off of the dense grid
=================================================

1 Runs
======

Each run took a copy of the layout at a fixed commit, in a checkout that
shares nothing with the build in progress, on 4 jobs. The bank's whole run
hme_bank-full3 came first, since the top's macro check reads it.

============== ========= ===================== ==============================
Run            Commit    Layout                Checks
============== ========= ===================== ==============================
hme_bank-full3 5a66c1e   bank of this session  all
hme_top-full3  5a66c1e   top_route_4           all, stopped in drc
hme_top-full4  c05e400   top_route_5           all but drc
============== ========= ===================== ==============================

2 Bank
======

The bank's run ended ``SIGNOFF PASS hme_bank: 27 passed``, with the figures
of run hme_bank-full2: setup +29.0 ps at SS, hold +6.2 ps at FF, 38.37 mW at
the virus, DRC and LVS clean (25,885 markers in the ten rules that stock
blocks break, not judged).

3 Top
=====

Run hme_top-full4 ended as follows::

   PASS  lock placement size structure design crossings equiv lvs electrical
         parasitics slack corners grid macros bench power coverage ir rtl
         routing gatesim exceptions clocks constrained sdc levels goals
   OPEN  mutants      the bench does not build: %Error-BLKANDNBLK ... mutated.v
   SIGNOFF PARTIAL hme_top (not signed off): 27 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Its figures were written to ``runs/signoff.csv``: setup_slack_ns 0.00417,
hold_slack_ns 0.000248, power_mw 368.153, 74,237 timed endpoints, 20
exceptions over 5,154 endpoints.

The worst setup slack at SS is +4.2 ps and the worst hold slack at FF +0.2
ps, on the reference bus's input paths, in both modes. The static drop at
the virus (368 mW) is 1.10% on VDD and 1.16% on VSS, against 1.8%.

Run hme_top-full3, on the layout before the last balance stage, failed
slack on hold at FF (-6.4 ps on 7 input ends, where the flow read +2.4 ps)
and passed every other check that it reached. It was stopped after 71 of
the DRC's 287 windows, in 70 minutes. In those windows the markers lie in
the ten rules that the bank's run counts as stock, and in V7.M8.AUX.2
(45,561), V6.M7.AUX.2 (7,787), GATE.S.1 (1,383), GCUT.AUX.1 (352), M4.W.5
(84), M3.A.1 (28), M3.W.1 (26), M2.A.1 (13), V1.S.4 (12), V1.M2.EN.2 (6),
M5.W.5 (4), M2.S.2 (2) and M2.S.6 (2). The run did not end, so it did not
say which of these stock blocks break too. The M3 markers are 18 by 12 nm
pieces of M3 at (168.3, 105.43), next to signal vias.

4 Not run
=========

The top's DRC has no result, and the top is not signed off. The mutant
check cannot build at the top (``signoff/pending``, hme_top:mutants); the
own check ``make mutants-top`` stands in for it.
