.. ============================================================================
.. hme_top_signoff_3.rst   DRC of the top and the mutant check again
.. ============================================================================

======================================================
Run hme_top_signoff_3: DRC of the top, mutants again
======================================================

1 Runs
======

Both runs read a copy of the layout at commit 69de1c0, in a checkout of its
own. Its top GDS is the one that run hme_top-full4 read (the same content
hash in both reports), so the two runs together cover every check of the
top.

============== ========= =================== ===================== ========
Run            Commit    Layout              Checks                Time
============== ========= =================== ===================== ========
top-drc1       69de1c0   top_route_5         drc                   1,386 s
top-mutants4   69de1c0   sources             mutants               113 s
============== ========= =================== ===================== ========

2 DRC
=====

Run top-drc1 passed::

   PASS  drc          3 of 3 items passed, 1386 s
         note: the deck ran on 287 of the die's 1431 windows; --seed draws others
         note: 332971 markers lie in 15 rules that stock blocks break too, and are not judged

The database and the GDS agree (0 missing wires, vias or pins, 0 differing
cells). The markers that stand in the stock rules are the supply grid's via
arrays (V7.M8.AUX.2 150,831, V4.M5.AUX.2 43,924, V5.M6.AUX.2 43,685,
V6.M7.AUX.2 26,055, V2.M3.AUX.2 20,215), the cells and their abutment
(M1.S.2 18,211, LIG.S.4-5 17,808, GATE.S.1 880, V0.S.1 177, V1.S.4 16,
LIG.LISD.S.7 4) and the router's spacing on M4 and M5 (M4.S.5 8,705, M5.S.5
2,310, M4.S.3 95, M4.S.4 55).

The check took 23 minutes, not the five hours that the stopped run
hme_top-full3 suggested; that run shared the machine with every other
check. Its list of rules beyond the stock set (GCUT.AUX.1, M4.W.5, M3.A.1
and others, in run hme_top_signoff_2) was read from the deck's raw window
reports. Each window is cut from the layout with a margin of 0.6 um, and
shapes cut at that margin give markers that the check does not judge,
such as the 18 by 12 nm M3 pieces, which are the ends of via enclosures
whose wire lies outside the margin.

3 Mutants
=========

Run top-mutants4 repeated the mutant check of the top with signoff 1.6d.
It fails as before, before any mutant is simulated::

   OPEN  mutants      0 of 1 items passed, 113 s
         error run: the bench does not build: %Error-BLKANDNBLK:
         build/signoff/top-mut/mutants/mutated.v:35884:13: Unsupported: Blocking
         and non-blocking assignments to potentially overlapping bits of same
         packed variable: 'hme_tb.dut._35780_'

In the Verilog that the check writes, one register is assigned both by a
continuous assignment of a concatenation and in an always block
(``assign { _35775_[406:8], _35780_ } = _87825_;`` and
``_35780_ <= _36403_;``). The row stays a tool item, and ``make
mutants-top`` stands in.
