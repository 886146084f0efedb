.. ============================================================================
.. top_route_1.rst   First top route to GDS and timing sign-off
.. ============================================================================

========================================
Run top_route_1: top from chains to GDS
========================================

1 Run
=====

The placed top of run top_place_4 (netlist of the committed RTL) was taken
through scan stitching, the clock tree, repair at the slow and fast
corners, global and detailed routing, a hold ECO, fill, the final database
and the GDS merged with the bank's. The stages are those of the top's
rules, and the run shaped them in the order told below.

2 Scan chains
=============

The synchronizer stages (30 flops of ``hme_sync`` and ``hme_reset_sync``)
stay plain flip-flops, so 15,663 are scanned. A first stitching ended each
chain in its own spine segment, which left the run back to the scan-out
pins at the west end behind the last flop. The functional bound of 714 ps
on ``scan_out`` counts from the clock port, tree included, and that path
missed by 184 ps at placement with ideal clocks. Every core chain now ends
at one of the sixteen core flops nearest the scan-out pins, so that the long
run lies between two flops.

3 Clock tree
============

A first tree built the gated branches together with the taps. The taps'
trees then balanced the clock gates as leaves, and the flops behind them
came 200 ps late (mean 662 ps against 530 ps for the flops on the taps).
Building the gated trees first lets the taps' trees see their latency. The
clock gates of the probe queues stood in the middle of the spine, up to
230 um from their entries, and at global route their branches read 81 ps
of skew and 3,521 hold misses. They now move to the middle of their flops
before the tree is built, which took the hold cells at the tree's repair
from 6,797 to 1,855.

4 Global route
==============

Repair on global routes first added 20,958 buffers against crosstalk over
the banks (``RSZ-9972``), which no limit asks for, and setup fell to
-448 ps. With those cures off, it added 12 buffers and setup stayed near
its value before repair. The incremental route after repair left four
gcells over capacity, so the stage routes again from scratch and stops on
overflow. An ECO on the routed database with the 10 ps hold margin of the
earlier stages took 6,935 cells, and one at 2 ps took 1,092.

5 Sign-off
==========

``signoff run --only slack,electrical,clocks`` (32 min on 4 jobs) failed
slack and electrical::

   fail output_setup/func/SS: -0.043163 ns, ...data[6]$_DFF_P_/QN to scan_out[14]; 15 of 1702 endpoints miss
   fail setup/func/SS: -0.039791 ns, result_ready[3] to ...u_result_slice.delivered$_DFF_P_/D; 49 endpoints miss
   fail hold/func/FF: -0.003746 ns, probe_hash[2] to u_sequencer.skid_bundle[10]$_DFF_P_/D; 3 endpoints miss
   fail slew/func/SS: 39 pins over; worst ...u_queue.gen_entry[0].u_clock_gate.u_icg/SE 0.4506 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed

The causes and the fixes of run top_route_2 are listed in the following
table.

=============================== ============================================
Failure                         Cause and fix
=============================== ============================================
``scan_out`` in func, -43 ps    The flow freed the scan outputs and timed
                                them from the mean arrival, looser than the
                                functional bound. The bound is set again
                                behind the tree.
Slew at clock gate ``SE``       ``test_mode`` stays constant in the flow, and
                                repair leaves a constant net unbuffered. The
                                case is lifted while the nets are repaired.
Port hold, -3.7 ps at FF        The ECO read the constraints before the
                                parasitics, so the port budgets counted from
                                another mean arrival than sign-off's. The
                                ECO reads them again on the extracted wires.
``result_ready`` setup          RTL: the result slices' ready logic.
=============================== ============================================

6 Not run
=========

The layout checks, DRC, LVS, power and IR drop were not run on this layout.
