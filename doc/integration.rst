.. ============================================================================
.. integration.rst   Notes for placing the engine in the chip
.. ============================================================================

==================================
Hash Match Engine: Integration
==================================

1 Hand-off views
================

The engine is delivered as one hard macro, ``hme_top``, with the eight
``hme_bank`` partitions inside it. The views are built by make from a clean
checkout and are listed in the following table.

================================ ============================================ =================
View                             File                                         Target
================================ ============================================ =================
GDS of the top, banks merged     ``build/hme_top/final/hme_top.gds``          ``gds-top``
Routed DEF and netlist, top      ``build/hme_top/final/hme_top.{def,v}``      ``route-top``
GDS, LEF of the bank             ``build/hme_bank/final/hme_bank.gds``,       ``gds-bank``,
                                 ``build/hme_bank/views/hme_bank.lef``        ``views-bank``
Liberty of the bank (SS, TT, FF) ``build/hme_bank/views/hme_bank_{ss,tt,ff}`` ``views-bank``
SPEF of the bank (SS, TT, FF)    ``build/hme_bank/views/hme_bank_*.spef``     ``views-bank``
Constraints by mode              ``constraints/hme_top.{func,shift}.sdc``     \-
================================ ============================================ =================

The macro's timing view is typical only, so every figure on a path that
touches it is an estimate. The macro's placeholder energy tables are left
out of the power view, and each macro counts 3 mW.

2 Outline, pins and layers
==========================

The outline is 520.56 x 260.28 um. The engine routes signals up to M7 and
carries power on M8 and M9. The pins lie on the edges in the following
table.

=============================== =========== ===================================
Pins                            Edge        Position
=============================== =========== ===================================
``recon_*``                     North, M7   Centre, x 199.9 to 320.9 um
``probe_*``, ``core_clk``,      South, M7   Centre, x 205.1 to 315.5 um
``core_rst_n``
``result_*``                    South, M7   Lanes ``b`` and ``b+4`` under bank
                                            column ``b``
``ring_*``, ``scan_*``,         South, M7   West end, x 6.5 to 37.5 um
``test_mode``
``ref_in_*``                    West, M6    Spine, y 110.6 to 149.7 um
``ref_out_*``                   East, M6    Spine, y 110.6 to 149.7 um
=============================== =========== ===================================

3 Clocks, resets and test
=========================

``core_clk`` runs at 1.4 GHz and ``ring_clk`` at 100 MHz, asynchronous to
it. Each reset must be held for at least 80 ns with both clocks running. A
reset of one domain alone is allowed at any time and its effect on the other
domain is given in the interface (Hash Match Engine: Interface, section 5).
In functional mode ``scan_en`` and ``test_mode`` must be 0. In shift both
are 1 and both clocks run at 200 MHz. There are 17 scan chains, and chain 16
is on ``ring_clk``. Each ``scan_out`` follows the last flop of its chain, so
it toggles in functional mode and must be ignored there.

Synthesis folds the ``test_mode`` bypass of the core reset synchronizer into
the reset gating of the core registers, so ``core_rst_n`` has timing arcs
to about 1,100 of them in functional mode. With ``test_mode`` at 0 the pin
cannot change them, and the sign-off configuration declares these arcs as
a crossing with that reason. Keeping the bypass as a cell of its own needs
a change to ``hme_reset_sync``, which the frozen bank shares.

The port budgets that the chip must meet are those of the constraints:
0.320 ns on ``recon_``, 0.290 ns on ``probe_``, 0.360 ns on ``result_``,
0.390 ns on the reference bus and 4.0 ns on the ring, each counted from the
mean clock arrival at the engine's registers.

4 Supply
========

The supply is fed by package bumps at 50 um pitch over the whole outline,
in 11 columns and 5 rows, with VDD and VSS alternating along rows and
columns. The bump at the south-west corner is VDD. Each bump has a 16 um
pad, which lands on the M9 straps of its own net. The static drop
inside the engine is limited to 2.4% at the virus power, shared as 0.6% in
a bank and 1.8% at the top. Both shares are met: 0.35% and 0.32% in the
bank, and 1.30% and 1.28% at the top, for VDD and VSS (run
``hme_release_2``).

5 Open items
============

The engine is not signed off. The open items are kept in
``signoff/pending`` and summarized in the README.
