.. ============================================================================
.. integration.rst   Notes for placing the engine in the chip
.. ============================================================================

==================================
Hash Match Engine: Integration
==================================

1 Hand-off views
================

The engine is delivered as one hard macro, ``hme_top``, with the eight
``hme_bank`` partitions inside it. The views of both levels are written by
make from the final routed databases as they stand. Those of the top are
written under ``build/hme_top/`` and are listed in the following table.

======================== ====================================== ===============
View                     File                                   Target
======================== ====================================== ===============
GDS, banks merged        ``final/hme_top.gds``                  ``gds-top``
Abstract LEF             ``views/hme_top.lef``                  ``views-top``
Liberty (SS, TT, FF)     ``views/hme_top_{ss,tt,ff}.lib``       ``views-top``
Netlist                  ``views/hme_top.v``                    ``views-top``
SPEF (SS, TT, FF)        ``views/hme_top_{ss,tt,ff}.spef``      ``views-top``
SDC (func, shift)        ``views/hme_top.{func,shift}.sdc``     ``views-top``
======================== ====================================== ===============

Those of the bank are written under ``build/hme_bank/`` and are listed in
the following table.

======================== ====================================== ===============
View                     File                                   Target
======================== ====================================== ===============
GDS                      ``final/hme_bank.gds``                 ``gds-bank``
Abstract LEF             ``views/hme_bank.lef``                 ``views-bank``
Liberty (SS, TT, FF)     ``views/hme_bank_{ss,tt,ff}.lib``      ``views-bank``
Netlist                  ``final/hme_bank.v``                   ``route-bank``
SPEF (SS, TT, FF)        ``views/hme_bank_{ss,tt,ff}.spef``     ``views-bank``
SDC (func, shift)        ``views/hme_bank.{func,shift}.sdc``    ``handoff``
======================== ====================================== ===============

``make handoff`` writes the views of both levels, reads the top's back
(section 1.2) and copies every file into ``build/handoff/hme_top/`` and
``build/handoff/hme_bank/``. Its manifest ``build/handoff/manifest.csv``
lists each file with its level, kind, size in bytes, SHA-256 checksum and
the commit of the checkout that ran the hand-off, marked ``-dirty`` when
the checkout had changes. Every file must come from its level's final
database. A GDS, the bank's abstract and the bank's netlist must be newer
than the database, and the bank's timing views must carry its checksum in
their stamps, or the hand-off stops. ``make handoff-negative`` shows it
stopping on both.

1.1 Contents
------------

Each Liberty view is written in a timing session of its own, with only the
libraries of its corner loaded (SS at 0.63 V and 100 C, TT at 0.70 V and
0 C, FF at 0.77 V and 25 C) and the banks' views of the same corner. The
functional constraints are read without their input drivers, so that the
chip's own drivers are not counted twice. A view holds the setup and hold
arcs of every input, the clock-to-output arcs of every output, and the
insertion delay of ``core_clk`` and ``ring_clk`` as clock tree paths. The
path exceptions that end at the scan outputs are left out of the views,
so those arcs are tighter than the constraints. The macro's timing view is
typical only, so every figure of a path that touches it is an estimate, at
every corner of both levels. The macro's placeholder energy tables are
left out of the power view, and each macro counts 3 mW.

The SPEF is extracted from the final database in each corner's session.
The kit has one set of extraction rules, so the three files hold the same
parasitics, apart from the last digit of a few values.

The SDC of each mode is the mode's constraints read on the routed database
with the SS parasitics and written out whole. The port budgets count from
the clock arrival at one named register, the one nearest the mean arrival
at SS, and the file needs no other script to be read.

The abstract closes M1 to M7 over the whole outline and holds the M8 and M9
straps as obstructions. Its supply pins are the pieces of the M9 straps
under each bump pad (section 4), so that the chip connects the engine at
its bumps alone.

1.2 Read-back
-------------

``make views-top-check`` reads the top's views back against the design. Every
signal pin of the abstract must lie on the edge and layer of its row in the
pin table (section 2), and within the row's span where one is given. The
outline, the obstructions, the supply pins under the bumps and the port
names of the abstract, the netlist and the Liberty views are checked as
well. At SS and FF the setup and hold arcs of 20 sample inputs are looked
up at the slews of the flow's own timing of the same ports, one corner a
session on the routed database with its parasitics, and must lie within
5 ps of the flow's figures. ``make views-top-negative`` shows the check
failing on an abstract with one pin moved to another edge and on one with
a pin moved to another layer.

The read-back of the views written from the routed databases of run
``hme_release_2`` gave the results in the following table.

=============================== ========================= ===========================
Check                           Compared                  Result
=============================== ========================= ===========================
Signal pins, edge, layer, span  3,309 pins, 6 table rows  every pin as in the table
Outline and obstructions        M1 to M7                  520.56 x 260.28 um, closed
Supply pins under the bumps     28 VDD, 27 VSS bumps      60 and 67 pieces on M9
Port names                      LEF, netlist, SS and FF   3,309 ports in each
Setup and hold arcs, SS         80 arcs at 20 ports       largest difference 3.2 ps
Setup and hold arcs, FF         80 arcs at 20 ports       largest difference 2.4 ps
Negative run                    pin moved to the south    fails, as it must
                                edge, pin moved to M6
=============================== ========================= ===========================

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

The core is in reset from the third rising edge of ``core_clk`` after
``core_rst_n`` falls until the third after it rises, and the ring from the
second edge of ``ring_clk``. Synthesis folds the ``test_mode`` bypass of the
core reset into the reset gating of the core registers, so ``core_rst_n``
has timing arcs to them in functional mode. With ``test_mode`` at 0 the pin
cannot change them, and the sign-off configuration declares these arcs as
a crossing with that reason.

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
