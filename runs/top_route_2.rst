.. ============================================================================
.. top_route_2.rst   Top route with the sign-off fixes of run top_route_1
.. ============================================================================

=========================================
Run top_route_2: routed top and sign-off
=========================================

1 Run
=====

The whole top layout was built again from the netlist of run top_route_1
with the three fixes listed in that record. The bank's views, abstract and
GDS were those of its power grid change (run bank_ir_2). From the
floorplan to the GDS the top took 3 min 36 s on 8 threads. The stage times
are listed in the following table.

=================== ============== =========
Stage               Make target    Time (s)
=================== ============== =========
Scan chains         route-top      2
Clock tree          route-top      11
Repair              route-top      37
Global route        route-top      30
Detailed route      route-top      35
Hold ECO            route-top      23
Fill, final         route-top      11
GDS                 gds-top        9
Flat clock          flat-top       15
=================== ============== =========

2 Scan chains
=============

Seventeen chains were stitched, and a trace of the final database from each
bank's ``scan_out`` pin found every chain whole, with the lengths below and
no inverter between the stages. Chains 0 to 15 each hold 3,749 bank flops
and then 963 or 964 top flops (11 of 964). Chain 16 holds the 244 scanned
``ring_clk`` flops. The parity of each chain is listed in the following
table, where an odd number of stages gives the complement of the bit
shifted in.

=============================== ========== ==========
Chains                          Length     Inverting
=============================== ========== ==========
0, 5, 6, 9, 10                  4,712      no
1 to 4, 7, 8, 11 to 15          4,713      yes
16                              244        no
=============================== ========== ==========

The chain order stands in ``reports/3_4_chains.chains``. ``scan_en`` drives
15,671 pins through a tree of 980 buffers in 17 levels.

3 Clock tree
============

The core clock climbs the middle channel to a root buffer in the lowest
spine row, which drives a trunk buffer amid each pair of bank columns, and
these drive the four taps. The trees behind the 129 clock gates were built
first, then those of the taps, whose sinks include the banks' clock pins.
The builder balances these against the banks' insertion, which their
Liberty views state, and hangs them on an early branch. The figures of the
final stage are listed in the following table, in ps. The bank offset is
the mean of the bank's flops, taken as its clock pin plus the bank's own
insertion, less the top's mean.

=========================== =========== ===========
Figure                      SS          FF
=========================== =========== ===========
Top flop latency (mean)     497.7       306.6
Top flop skew               48.4        39.1
Bank clock pins             274 to 282  168 to 174
Bank offset from top mean   0 to +8     -13 to -7
Skew across both levels     48.4        42.6
Ring clock latency, skew    279.4, 10.0 159.3, 8.5
=========================== =========== ===========

The flat check of run top_route_1, with the bank's netlist and parasitics,
read 48.6 ps across both levels at SS and 37.1 ps at FF, the bank's flops
14 to 16 ps ahead of the top's. In this run the bank's netlist had been
written again after its parasitics, and the flat figures (65.2 and 52.4 ps)
are not counted. The flat target now refuses that case.

4 Results
=========

The flow's figures come from its own extraction with both corners loaded.
The sign-off figures come from the timing run below.

=============================== ================ =================
Figure                          Flow             Sign-off
=============================== ================ =================
Setup WNS at SS                 -53.6 ps         -44.9 ps
Setup TNS at SS                 -3,966 ps        -1,167 ps
Setup WNS at FF                 +110.0 ps        +110.2 ps
Hold WNS at FF (func)           +10.1 ps         +4.3 ps
Hold WNS at SS                  +28.1 ps         +21.2 ps
Hold WNS in shift at FF         not read         -2.1 ps
Global route overflow           0                not run
Router markers (route, fill)    0, 0             0 (routing check)
Wiring faults                   0                0 opens, 0 shorts
Cells (no fill, taps)           75,263           not run
Hold cells (repair, GR, ECO)    3,329, 7,180,    not run
                                1,525
SLVT share                      20.7%            not run
=============================== ================ =================

Every setup miss starts at a port: ``result_ready`` into the result
slices' clock gates, ``probe_hash`` into the sequencer's bank counts, and
``core_rst_n`` through the synchronizer bypass to ``ref_out_valid``. No
path between registers misses at the top.

5 Sign-off checks
=================

The layout groups (5 min 48 s) ended::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed

The timing groups (32 min 21 s on 4 jobs) ended::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row hme_top:electrical: remove the row
   OPEN  slack        33 of 36 items passed
           fail output_setup/func/SS: -0.005551 ns, core_rst_n to ref_out_valid
           fail setup/func/SS: -0.044857 ns, result_ready[5] to ...gen_entry[1].u_clock_gate.u_icg/ENA; 140 endpoints miss
           fail hold/shift/FF: -0.002095 ns, core_rst_n to u_core_reset_sync.stage1$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
   figures: clock_latency_ns=0.5096 clock_skew_ns=0.0463 port_skew_ns=0.0246 clock_slew_ps=39.98

Every electrical limit was met, and the row that the pending list keeps for
them can go. Both runs were made from a copy of the project's root without
the testbench's own pending list, since sign-off refuses two lists.

6 New RTL
=========

The same flow ran unchanged on the top RTL of the working tree (51,342
cells, 16,920 registers) in a build folder of its own (run top_route_rtl):
setup -17.3 ps at SS, hold +9.5 ps at FF, no overflow and no router
marker. Its global route read -421.6 ps, from one net that the fresh route
led round a crowded spot and that detailed routing did not. Sign-off was not
run on it.

7 Not run
=========

The whole sign-off, with DRC, LVS, power and IR drop, was not run. The hold
miss in shift mode on ``core_rst_n`` is a reset port path that the flow
does not time, because ``test_mode`` stays at 0 there. No scan shift
simulation was run on the chains.
