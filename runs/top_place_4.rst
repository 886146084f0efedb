.. ============================================================================
.. top_place_4.rst   Top placement on the committed RTL and routed bank
.. ============================================================================

=============================================
Run top_place_4: top placement, current state
=============================================

1 Run
=====

The top was synthesized from the committed RTL (44,784 cells, 15,693
registers) and placed with the views of the routed bank, its abstract and
its slow-corner model. The flow is that of run top_place_3 with one change:
the setup repair at placement now goes on past the ends that it cannot
reach. In run top_place_3 it stopped early (RSZ-9960) because the reset
paths to the output ports were out of reach, and left other ends open. A
clean build of the top layout takes about 80 s on 8 threads, and two
builds gave byte-identical DEF files.

2 Floorplan, pins and grid
==========================

The floorplan is that of run top_place_1. The pins stand on the edges
listed in the following table, every pin clear of the supply straps of its
layer.

=================== ===== ===== ====== =====================
Pins                Count Edge  Layer  Span
=================== ===== ===== ====== =====================
``recon_*``         542   N     M7     x 199.9 to 320.9 um
``probe_*``         473   S     M7     x 205.1 to 315.5 um
``core_clk``, reset 2     S     M7     x 260.2 to 260.4 um
``result_*``        1,128 S     M7     x 39.6 to 486.4 um
``ring_*``          102   S     M7     x 6.5 to 29.0 um
``scan_*``, test    36    S     M7     x 29.2 to 37.5 um
``ref_in_*``        513   W     M6     y 110.6 to 149.7 um
``ref_out_*``       513   E     M6     y 110.6 to 149.7 um
=================== ===== ===== ====== =====================

Result lanes b and b+4 leave below bank column b, each pair 63 um wide. The
1,741 south pins take every third M7 track that the straps leave free, an
average pitch of 0.23 um.

The grid has M1 and M2 rails in the spine rows, M5 and M6 straps as in the
bank, M7 straps of 0.544 um at 10.8 um per net that land on the banks' M6
pins at bank-frame x = 2.7 + k x 10.8 (VDD) and 8.1 + k x 10.8 (VSS), and
M8 and M9 straps of 1.6 um. The 50 bumps (10 x 5 at 50 um, columns
alternating VDD and VSS) each stand on an M9 strap of their own net. Both
nets passed the connectivity check of the grid.

3 Results
=========

The placed top is described in the following table.

=========================== ===================
Figure                      Value
=========================== ===================
Setup WNS, TNS              -75.7 ps, -675 ps
Hold WNS (ideal clocks)     +62.8 ps
Cells                       64,329
Cell area                   10,933 um2
Spine use                   36.9%
Buffers                     19,509
SLVT share                  8.8%
Global route overflow       0
=========================== ===================

Every failing path starts at a port or lies within the sequencer. The
worst of each kind are listed in the following table, with the cells on the
path (depth) and where its time goes, in ps.

=================================== ================================ ====== ===== ======= ==== =======
Start                               End                              Slack  Depth Logic   Wire Distance
=================================== ================================ ====== ===== ======= ==== =======
``core_rst_n``                      ``ref_out_valid``                -75.7  8     87      108  410 um
``core_rst_n``                      ``result_valid[3]``              -64.0  9     57      118  194 um
``u_sequencer.free[0]``             ``u_sequencer.credit_ok``        -45.6  17    529     21   6 um
``probe_hash[2]``                   ``u_sequencer.input_bank_count`` -28.9  11    206     52   159 um
``result_ready[6]``                 ``gen_bank[6].u_result_slice``   -26.4  7     195     43   131 um
=================================== ================================ ====== ===== ======= ==== =======

None of these can be closed by placement. The reset reaches the output
ports only through the test-mode bypass of the reset synchronizer, which is
a false path in functional mode, but synthesis merged the bypass into an
``OA222`` cell, so case analysis on ``test_mode`` no longer cuts it. The
sequencer's credit check has 15 cells in 6 um. The input paths leave 0.4 ns
or less after their input delays of 290 and 360 ps, and take five to nine
cells before their first register.

Global routing of the placement ended without overflow. 1.3% of the die is
above what detailed routing can fill, the tightest spot reading::

   Tightest area (189.2, 123.1) (191.5, 125.4) um: 114% of what detailed routing can fill

It lies in the middle of the spine under bank 1, just east of the first
reference-bus stage.

4 Checks
========

The floorplan checker passed all 12 checks on the placed DEF. ``signoff run
--early`` failed in sdc, constrained and exceptions, each on the same line
of the shift-mode constraints::

   Error: constraints/hme_top.shift.sdc:51: get_property ...

where ``get_full_name`` is given a list of ports. Lock and placement (taps)
passed. A second early run with the functional mode alone, from a copy of
the configuration under the build folder, failed constrained on the 16
``scan_in`` ports that have no input delay and the 16 bank ``scan_in``
pins that they reach, which the unstitched chains leave open.

The clock tree, routing, hold with a built clock, the scan chains and
static IR drop were not run. Timing rests on the bank's slow-corner model.
