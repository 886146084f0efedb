.. ============================================================================
.. bank_place_strips.rst   Way strips as placement regions
.. ============================================================================

=========================================
Run bank_place_strips: way strips
=========================================

1 Run
=====

In run bank_place_1 the ways of columns 0 and 2 were partly placed east of
their columns (ways 2, 3 and 11), away from the pins that face west. The mean x positions of
the way registers were as in the following table.

======== ============= ===================
Ways     Column west   Mean x of the ways
======== ============= ===================
0 to 3   21.6 um       25.4 to 34.7 um
4 to 7   51.0 um       36.9 to 47.8 um
8 to 11  80.5 um       65.5 to 90.0 um
12 to 15 109.9 um      99.7 to 101.4 um
======== ============= ===================

An inclusive region was therefore made over each strip, holding the read
register bits and the way registers of its column (2,336 cells in all).

2 Result
========

Global placement stopped at once::

    [ERROR GPL-0301] Utilization 134.108 % exceeds 100% in region top-level.

The placer treats the regions as fences, so every other cell had to fit in
the rest of the core, and the strips cover most of the core beside the
macros. Only named registers can join a region, since the logic between
them has no names from synthesis, so a smaller region would cut the ways
off from their own logic. The regions were not kept, and the way placement
stays with the timing-driven placer, which met timing in run bank_place_1.
