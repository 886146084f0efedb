.. ============================================================================
.. top_route_6.rst   Top layout with the sequencer's hold queue
.. ============================================================================

=================================================
Run top_route_6: top layout with the hold queue
=================================================

1 Cause
=======

The interface requires that the blocks of a CU follow its bundles, and a
bundle of CU ``k`` waits for the last block of CU ``k-1``. The sequencer
held three bundles (skid, input register, stage), so the bundles of the
next CU could not all be accepted while the blocks of the current one were
inserted. Under that order the ``workload`` run measured 4.0 probes and 0.5
inserts per cycle against targets of 8 and 1.

Scratch runs of ``workload`` under the interface order with a queue ahead
of the input register gave the following rates (run hold-depth-sweep).

================ ================ ================
Queue entries    Probes a cycle   Inserts a cycle
================ ================ ================
1 (skid)         4.00             0.500
4                7.11             0.889
5, 6, 8, 16      8.00             1.000
================ ================ ================

2 Change
========

The RTL change came in two steps. A queue of eight entries that moved down
on each read added 8,655 cells and 2,856 registers to the top's netlist,
and global routing overflowed on 35 gcell edges. The final queue holds six
entries written in place at a one-hot write slot and read through a one-hot
multiplexer, with the lane decode behind the read (54,383 cells and 18,883
registers against 50,994 and 16,920 before). The entries and the input
register load the port whenever they can take a bundle, so ``probe_valid``
reaches no clock gate. The engine now holds up to eight bundles that wait
for release.

The layout needed two changes.

- Detailed routing of the six-entry design stopped at 69 markers, all on
  M2 and M4 between x = 340 and 360 um, above and below the column of the
  second reference-bus stage (x = 343 to 349 um), where the pins and probe
  queue of bank column 2 need the same horizontal tracks. Fixing the hold
  queue in bit columns between the bank columns' result pins, or cutting it
  to five entries, left the markers in place. With the stage at 70% of the
  die width (x = 364 um) detailed routing ends with no marker.
- The final report at the slow corner alone read ``ref_in_data[270]`` to
  the first stage at -1.1 ps. The buffer-balance stage had left that path
  above its 2 ps margin, with about 40 ps of hold at FF. Its setup margin is
  now 5 ps, and it made 59 moves and 9 swaps instead of 38 and 3.

Moving the first stage to 27% of the width was tried once and made setup
worse (-15.7 ps on a result slice's clock gate), so it stays at 28%.

3 Result
========

The flow's figures of the last build (commit dd34476, 8 threads) are listed
in the following table against those of run top_route_5.

=============================== ================ ================
Figure                          top_route_5      top_route_6
=============================== ================ ================
Setup at SS, corner alone       +3.9 ps          +0.8 ps
Hold at FF, corner alone        +9.3 ps          +9.5 ps
Global route overflow           0                0
Router markers                  0                0
Cells (no fill)                 77,962           91,916
SLVT share                      19.1%            18.5%
=============================== ================ ================

Two builds of the same inputs at 8 threads gave the same figures. The
sign-off figures of this layout come from the release run that follows it.

4 Not checked
=============

The rates with CUs larger than four bundles and four blocks are below the
targets (6.7 and 0.84 with eight of each, 4.7 and 0.59 with sixteen), and
those runs are not in the bench. The hold queue's anchored placement was
dropped after one run, so it was not tuned.
