.. ============================================================================
.. top_ir_1.rst   Top IR drop within its share
.. ============================================================================

==========================================
Run top_ir_1: top IR drop within its share
==========================================

1 Runs
======

The top was rebuilt from floorplan to GDS on 8 threads after each of two
changes, and the sign-off groups power and ir (with slack) were run on each
layout at the virus, 368 mW at TT with every bank counted at its own 38.37
mW. The runs are named by their sign-off output folder.

======== ======================================================== =========
Run      Layout                                                   Commit
======== ======================================================== =========
top-ir5  dense M8 and M9, bumps alternating both ways              c702a45
top-ir6  as top-ir5, bank supply pins cut to the landing points    ccde113
======== ======================================================== =========

2 Causes and changes
====================

In run hme_top-full2 both rails dropped 5.5%, worst in banks 5 and 6. The
bump columns of one net stood 100 um apart, and the current ran sideways on
1.6 um M8 straps, one a net every 10.8 um, with a sheet resistance of about
0.4 ohm a square. M8 and M9 carry nothing else, so both now have 2.0 um
straps (the widest) at the 1.0 um spacing of wide wires, a net every 6.0 um.
The bumps stand in 11 columns and alternate along rows and columns, which
halves the run in x, and each pad feeds every M9 strap of its net under it.

In run top-ir5 the worst point was still the centre of bank 5. The current
file showed why: the analysis fed each bank at one node on each of its M6
supply pin straps, at the bank's centre, so all 55 mA of a bank entered on
one vertical line and the M7 strap nearest it carried two thirds of it::

   M6-M7 vias in bank 5: 187, 55.8 mA; 2.0 to 2.4 mA on each via at x = 192.78
   M6 segments 192.78 to 195.48 (the centre): 2.2 to 2.6 mA on each strap

The bank's abstract now cuts its M6 supply pins to a 2 um piece under each
landing point of the top's M7, where the top alone connects. The top then
feeds each bank at the 187 landing points, which are the power sources of
the bank's own sign-off, so the two levels' drops add at the same points.

3 Results
=========

The drops of the three runs are listed in the following table.

============= ================== ================== ======================
Figure        hme_top-full2      top-ir5            top-ir6
============= ================== ================== ======================
VDD drop      5.46% (38.2 mV)    2.40% (16.8 mV)    1.10% (7.72 mV)
VSS drop      5.43% (38.0 mV)    2.37% (16.6 mV)    1.16% (8.13 mV)
Worst point   bank 5 centre      bank 5 centre      spine clock buffer
                                                    (346, 142), port
                                                    buffer (514, 139)
Power         not recorded       367.9 mW           368.0 mW
============= ================== ================== ======================

Both rails are inside the top's share of 1.8%. The bank's own drop from its
landing points (0.31%, run hme_bank-full2) adds to the top's drop at those
points, which is at most 1.16%, so no cell drops more than about 1.5% at the
virus, against the 2.4% that the specification allows.

4 Not checked
=============

An earlier run of these groups (top-ir4) counted the banks at 0 mW, because
the bank's own sign-off folder was absent from that build; its drop of 1.1%
was discarded, and the banks' figure is now given in the configuration. The
drop is static; no current density limit applies in ASAP7, and the current
file was read only around bank 5.
