.. ============================================================================
.. top_place_1.rst   First placement of the top
.. ============================================================================

=====================================
Run top_place_1: top placement
=====================================

1 Run
=====

The top was taken from the netlist of run top_synth_1 (44,421 cells, the
banks as black boxes) through floorplan, bank placement, taps, power grid,
pins, scan flip-flop swap, fixed blocks of the two reference-bus stages,
timing-driven global placement, port buffering with electrical repair, and
detailed placement. The banks were represented by an abstract and a
slow-corner timing model written from the placed bank. Timing was read at
the slow corner with the functional constraints, ideal clocks and wires
estimated from the placement.

2 Floorplan
===========

The floorplan is derived from the bank size, 118.8 x 93.69 um, with four
banks and three channels of 10.8 um across and the same margin m on all
sides. A 2:1 die gives a spine of 66.42 - m, and a margin of 6.48 um keeps
the bank pins on the top's M5 tracks and makes the spine exactly 222 rows.
The figures are listed in the following table.

=========================== =========================
Figure                      Value
=========================== =========================
Die                         520.56 x 260.28 um
Spine                       59.94 um (218 rows used)
Channels                    10.8 um
Bank origins, x             6.48, 136.08, 265.68, 395.28 um
Bank rows, y                6.48 (MX), 160.11 (R0) um
Row area of the spine       29,877 um2
Cell area (scan twins)      8,882 um2
=========================== =========================

3 Results
=========

Placement met the floorplan, but the probe queues did not stay in their
spine segments. The spread of the entry flip-flops of each queue is given
in the following table, against the middle of its bank's probe pins.

======== ============== =========================
Queue    Probe pins x   Entry flip-flops, x (10-90%)
======== ============== =========================
Bank 0   57.7 um        77.7 to 329.4 um
Bank 3   446.5 um       165.8 to 414.9 um
Bank 7   446.5 um       184.1 to 417.4 um
======== ============== =========================

Each lane bit of the decode register is written into 64 entries of eight
queues, while each entry drives only its own bank, so the placer drew the
entries to the middle of the spine. The read pointer and the head
multiplexer then drove the probe pins over up to 130 um::

   slack_ps depth  startpoint                                         endpoint
     -269.9    12  core_rst_n                                         ref_out_valid
     -261.5    18  u_probe_xbar.gen_bank[7].u_queue.read_pointer[0]   u_bank7/prb_pred_x[7]
     -246.0    12  result_ready[6]                                    u_probe_xbar.gen_bank[6].u_result_slice.delivered

Setup WNS was -269.9 ps and TNS -17,102 ps. Global routing ended without
overflow.

4 Fix
=====

The eight entries of each queue bit are now placed as fixed columns in the
spine rows next to their bank, under its probe pins. The columns follow the
pins that they drive, which the anchor stage finds by tracing from each
probe pin back through the head multiplexer. The figures before and after
the fix (run top_place_2) are compared in the following table.

=========================== ============== ==============
Figure                      top_place_1    top_place_2
=========================== ============== ==============
WNS, global placement       -148.8 ps      -110.9 ps
WNS, detailed placement     -269.9 ps      -177.7 ps
TNS, detailed placement     -17,102 ps     -11,234 ps
Worst queue-to-bank path    -261.5 ps      met
=========================== ============== ==============

5 Not checked
=============

Clock tree, routing, hold with a real clock and the scan chains were not
run.
