.. ============================================================================
.. bank_cts_1.rst   Bank clock tree and early macro branch
.. ============================================================================

===========================================
Run bank_cts_1: bank clock tree
===========================================

1 Run
=====

The placed and stitched bank (two scan chains of 3,749 flip-flops each) got
its register tree and the early branch of the macro clocks, and was then
repaired for setup and hold at the slow (SS, max RC) and fast (FF, min RC)
corners. The constraints were read again once the tree stood, so that the
port budgets count from the mean clock arrival. Timing was read on wires
estimated from the placement.

2 Tree
======

The macro clock pins were taken off the clock before the tree was built, and
the tree was built from BUFx12 (LVT) cells with the clock wires priced on
M5, a skew limit of 30 ps and a slew limit of 60 ps at SS. It has 263
buffers in five levels. The figures of the flip-flops are listed in the
following table, from the tree stage's clock report. Skew is the spread of
the mean of early and late arrival. The derated spread adds the 5% early and
late derates.

========== =========== ========== =============== ==========================
Corner     Mean (ps)   Skew (ps)  Derated (ps)    Port registers off mean
========== =========== ========== =============== ==========================
SS         234.6       23.8       62.9            5.7 ps
FF         131.0       20.9       41.7            5.7 ps
========== =========== ========== =============== ==========================

3 Macro branch
==============

The branch starts on the net behind the root buffer. A trunk buffer in each
half of the bank feeds one buffer beside the clock pins of each macro. The
stage tries three cells for these ten buffers and keeps the one whose lead
over the mean flip-flop arrival at SS comes nearest 50 ps. The leads that
the stage measured are listed in the following table.

=========================== ==================
Branch cell                 Lead at SS (ps)
=========================== ==================
BUFx12_ASAP7_75t_L          29.4
BUFx12_ASAP7_75t_SL         47.9 (kept)
BUFx12f_ASAP7_75t_SL        62.8
=========================== ==================

With the kept cell the macros lead by 46.8 to 49.3 ps at SS and by 20.5 to
23.1 ps at FF. The lead shrinks at FF with the tree's delays, while the
macro's typical view keeps its 50 ps of hold. Before repair the worst hold
slack at a macro input was +9.4 ps at FF (``wen_in`` of macro 1), and the
worst setup path into a macro kept 33.6 ps at SS. The paths out of the
macros gain the lead and kept 146.6 ps.

A first try of the branch, with one buffer for each column of two macros,
left 120 to 133 ps of slew at the macro clock pins and no lead at all
(macro clock at 230 ps against 235 ps at SS), with -17.2 ps of hold at a
macro input. It was not kept.

4 Hold repair
=============

Repair aimed at 10 ps of setup and of hold slack. The hold cells are listed
by the pin that each drives in the following table. Two further trials on
the same tree, in a session outside the flow, slowed the branch cells to
measure what the lead saves.

=================== ================ ========= ============ ===========
Branch cell         Lead SS / FF     Hold      At macro     At scan
                    (ps)             cells     inputs       inputs
=================== ================ ========= ============ ===========
BUFx12_ASAP7_75t_SL 48 / 21          1,435     12           1,082
BUFx12_ASAP7_75t_R  13 / 11          1,494     28           1,101
BUFx4_ASAP7_75t_R   -68 / -20        1,668     67           1,059
=================== ================ ========= ============ ===========

The early branch saves far less than the five buffers for each of the 1,152
macro inputs that the plan allowed for, since the paths into the macros
already carry 40 ps and more at FF. Most hold cells sit on the scan hops,
where a flip-flop's QN drives the next one's SI directly. Global routing
added 725 more (657 on scan hops, one at a macro input), so the bank holds
2,160 hold cells in all. A cell counts as a macro-input cell only where it
drives the macro pin itself.

5 Result
========

After the repair the bank met setup by 22.4 ps at SS and hold by 10.0 ps at
FF, with 26,341 cells and 65.5% utilization. The macro-input hold at FF on
the routed and extracted bank is reported in run bank_route_1.
