.. ============================================================================
.. top_route_4.rst   Top timing on the dense grid
.. ============================================================================

=============================================
Run top_route_4: top timing on the dense grid
=============================================

1 Runs
======

Each build ran the top from floorplan to GDS on 8 threads with the bank of
this session (22,692 cells) and the top netlist of RTL 4dd7f2c. The builds
are named here by their order; their sign-off figures come from
``signoff run --only slack`` (or with power and ir) on a copy of the layout,
named by its output folder.

2 Cause
=======

The dense M8 and M9 grid (run top_ir_1) changed no signal layer, but the
placement started from a different database and came out 3 ps worse, and
the ECO then resized 307 cells for setup, 156 of them smaller, and added
2,086 hold cells. The final flow report read -30.9 ps where the ECO had
read -5.3 ps.

Two faults of the flow lay behind this.

- The final report read the constraints before the extraction, so its port
  budgets counted from a register chosen on estimated clock wires, 20 ps
  off the mean arrival of the routed tree. It now reads them again on the
  extracted wires, as the ECO does.
- An input port's delay counts from a register's clock arrival, taken late
  when it launches and early at the capturing flop in a setup check, and
  the other way round in a hold check. With 5% derates on about 480 ps of
  insertion, a path into the reference bus's first stage launches at 521
  ps and is captured at 450 ps at SS, and launches at 277 ps and is
  captured at 317 ps at FF. It must take at most about 204 ps at SS and at
  least about 50 ps at FF, and the long input runs with their hold cells
  are near both ends. With one sign-off figure a corner, repairs at one
  corner broke the other::

     ref_in_data[38] (in)                 35.5   946.5    SS
     rebuffer3938/Y (BUFx3_ASAP7_75t_R)   94.8  1041.3    23.4 fF of wire
     hold53420/Y (BUFx2_ASAP7_75t_R)      79.5  1120.8    slow input edge
     slack (setup, SS)                           -5.1
     slack (hold, FF)                           +33.7

3 Change
========

Three stages follow the ECO. The fast corner alone repairs hold, making no
cell smaller (5_4_hold). The slow corner alone sizes for setup, cells only
growing (5_5_setup). Then both corners are loaded, the shared reference
register's offset from each corner's mean turns the session's slacks into
sign-off's, and each input path that still misses setup or hold gets
threshold swaps along its single-load buffers, each kept only if both
setup and hold keep 2 ps (5_6_balance). A swap keeps the footprint, so no
wire changes. In the last build it swapped 12 cells, all on the reference
bus's input paths, and moved the worst of them from -5.1 to +4.5 ps of
setup with hold at +21 ps or more. Two reports (6_3_slow, 6_3_fast) time
each corner alone, as sign-off does.

4 Results
=========

The figures of the builds are listed in the following table, in ps.

=================== ============== =============== ============== ===========
Figure              First build    Two corner      Three corner   Last build
                    on the grid    stages          stages
=================== ============== =============== ============== ===========
Flow final setup    -30.9          -24.8           -61.5          +2.0
Flow final hold     +8.1           +9.3            +9.3           +1.6
Slow corner alone   \-             -5.9 (5_5)      -39.8          +1.4
Fast corner hold    \-             \-              +2.8           +2.4
Sign-off setup SS   -9.4           -5.1            -31.3          see below
Sign-off hold FF    -14.0          -1.4            -3.5           see below
Sign-off run        top-slack5     top-ir6         top-slack7
=================== ============== =============== ============== ===========

The "slow corner alone" figure of 5_5 counts port budgets from the
registers chosen before extraction, since that stage's summary did not read
the constraints again on the extracted wires, so it is not a sign-off-like
figure (the stage summaries of 5_4 and 5_5 read them again from the commit
that follows hme_release_2 on).

The "three corner stages" build ended with a second hold repair at the fast
corner, which undid the setup sizing; that stage was dropped. The flow's
final setup figures before the last build count from the register chosen
before extraction. Global routing of the last build ended with no overflow
(the first routes had 9,531 tracks over), and detailed routing with no
marker. The last build has 77,954 cells without fill and taps, 19.1% SLVT,
and 81.0% utilization of the spine rows.

5 Not checked
=============

The swaps guard only the input paths that the stage finds short of 2 ps;
output ports keep the two-corner ECO's figures. The sign-off figures of
the last build come from the whole sign-off run of the top.

6 Last build (top_route_5)
==========================

The balance stage then got two more kinds of change. Sign-off read the fast
corner's hold of the reference bus's input paths up to 9 ps below the
flow's figure and their slow corner's setup above it (run hme_top-full3:
hold -6.4 ps on 7 ends where the flow read +2.4 ps), so the stage now holds
hold to 12 ps and setup to 2 ps, may change a buffer's drive, and adds a
hold buffer beside the flip-flop where no buffer is left to slow and setup
has 25 ps of room. New drives and buffers are placed and routed, and
threshold swaps alone then mend what the new wires moved.

The last build at commit c05e400 made 38 changes before its route and 5
swaps after it. Its figures are listed in the following table, in ps.

=========================== =============== ===================
Figure                      Flow            Sign-off
=========================== =============== ===================
Setup at SS                 +3.9 (alone)    +4.2 (hme_top-full4)
Hold at FF                  +9.3 (alone)    +0.2 (hme_top-full4)
Flat setup, registers       +25.6           \-
Flat hold, registers        +7.8            \-
Flat setup, ports           -7.4            \-
Flat hold, ports            +3.9            \-
Flat skew, SS               69.7            \-
=========================== =============== ===================

The flat figures come from ``make flat-top`` on this build. Its one port
miss is the output ``recon_ready`` from ``u_core_control.status_enabled``,
timed from the mean arrival of all flip-flops, the banks' included.
