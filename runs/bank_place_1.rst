.. ============================================================================
.. bank_place_1.rst   First placement of the bank
.. ============================================================================

=====================================
Run bank_place_1: bank placement
=====================================

1 Run
=====

The bank was taken from the netlist of run bank_synth_1 (16 ways) through
floorplan, macro and pin placement, taps, power grid, scan flip-flop swap,
timing-driven global placement, port buffering with electrical repair, and
detailed placement. Timing was read at the slow corner with the functional
constraints (derates of 5%, 10% on the macro, 21 ps setup uncertainty),
ideal clocks and wires estimated from the placement. The whole flow took
18 s on 8 threads, and two clean builds gave byte-identical databases.

2 Floorplan
===========

The core was sized for 63% utilization from the synthesized cell area, with
every flip-flop counted at the size of its scan twin and the taps counted
for the chosen width. The die width is a whole number of 10.8 um steps, the
pitch of the top's M7 straps. The figures are listed in the following table.

=========================== ===================
Figure                      Value
=========================== ===================
Cell area (scan twins)      4,291 um2
Macro area                  2,247 um2
Core                        117.72 x 90.18 um
Die                         118.80 x 91.80 um
Utilization at floorplan    62.9%
Utilization after placement 63.8%
Logic strips                21.0 to 21.1 um
=========================== ===================

3 Results
=========

The placed bank is described in the following table.

=========================== ===================
Figure                      Value
=========================== ===================
Setup WNS, TNS              +17.1 ps, 0
Hold WNS (ideal clocks)     +9.2 ps
Cells                       24,375
Cell area                   4,460 um2
Buffers                     1,243
SLVT share                  8.2%
Taps and end caps           2,352
Global route overflow       0
=========================== ===================

The worst paths end in the way filters, for example::

    slack_ps depth  startpoint                          endpoint
        17.1    14  u_probe.read_y[1]                   u_probe.ways[10].u_way.compare_mv_y[8]
        20.4    14  u_probe.ways[7].u_way.compare_mv_x[0]  u_probe.ways[7].u_way.filter_distance_x[0]

Both are ripple chains of ten ``FAx1`` cells, which leave little room for
the clock tree. Global routing of the placement ended without overflow, but
4.6% of the gcells are above what detailed routing can fill. The tightest
one reads::

    Tightest area (80.9, 42.2) (83.2, 44.5) um: 121% of what detailed routing can fill

It lies at the pin face of macro 4 (column 2). Way 11 of that column was
placed east of the column, so its read data crosses the macro on M5 and M6.

4 Failures on the way
=====================

The first run stopped in the power grid with ``PDN-0179`` (a channel on M2
in strip 2). Its cause was the pin length, which took the layer's minimum
area in nm2 as um2 and made every pin 83 mm long. The pin script now
converts the area, and the pins are 0.024 x 0.084 um. The next run warned
with ``PDN-0257`` that the rails beside the four lower macros had no via up,
because the core straps ended at the row cut. The macro grid's halo was
then set to 0.54 um, inside the row cut of 1.08 um, and the warning went.

5 Checks
========

``signoff run --early`` on the placed DEF passed lock, placement (taps),
constrained and sdc, and failed exceptions on the two ``set_case_analysis``
lines of the shift constraints, which have no comment. It was run with a
design description of its own, since ``designs/hme_bank.json`` did not
exist. The floorplan checker passed 12 of 14 checks. Its
``macros_away_from_spine`` check takes the gap above every macro, also the
lower one of each column, and its ``routing_layers`` check looks for a
literal ``set_routing_layers`` line in the settings file.

The clock tree, routing, hold repair and the scan chains were not run.
