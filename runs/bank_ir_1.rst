.. ============================================================================
.. bank_ir_1.rst   Bank IR drop at the row ends, first grid fix
.. ============================================================================

==============================================
Run bank_ir_1: bank IR drop at the row ends
==============================================

1 Run
=====

The routed bank of run bank_route_1 was read by the whole sign-off run,
whose IR check fed the grid at the 187 landing points of the top's M7
straps on each rail, at the virus power of 38.2 mW (the eight macros at
3 mW each). The static drop came out far above the bank's share of 0.6%::

    FAIL  ir           0 of 2 items passed, 704 s
            fail drop/VDD: 1.5367 % (at most 0.6), 10.8 mV at macro_clock_buffer_6 (108.27, 58.05)
            fail drop/VSS: 1.3106 % (at most 0.6), 9.17 mV at clkbuf_0_core_clk (61.02, 42.66)

2 Drop map
==========

The median cell pin dropped 0.68 mV on either rail, so the M6 straps, their
landing points and the M5 straps were not the cause. Every pin above 4 mV
lay at a row end beside a macro column, at or next to a BUFx12 clock buffer
drawing 27 to 63 uA. In these rows the nearest via stack from M2 to M5 of
one net stood 2.7 to 5.0 um inside the row, and the current ran along the
18 nm M1 and M2 rails, about 28 ohm/um in parallel, or 1.8 mV/um at 62 uA.
The worst pins are listed in the following table.

=========================== ======== ======== ================================
Cell (power)                Rail     Drop     Cause
=========================== ======== ======== ================================
``macro_clock_buffer_6``    VDD      10.76 mV Row ends at 108.81 um, the VDD
(43.7 uW)                                     strap at 108.97 um misses the
                                              rail; 2.25 mV at the stack
                                              4.7 um west, 8.5 mV on the rails
``clkbuf_0_core_clk``       VSS      9.17 mV  Rows start at 60.48 um, the VSS
(38.5 uW)                                     strap ends at 60.30 um; 2.2 mV
                                              at the stack 4.5 um east
``macro_clock_buffer_0``    VDD, VSS 5.94 mV  Both straps 3.2 um from the row
                                              end at 20.52 um
``clkbuf_leaf_5_core_clk``  VDD      3.50 mV  Midway between two pairs 5.4 um
(46.0 uW)                                     apart, not at a row end
=========================== ======== ======== ================================

The macro clock buffers stand at the row end by design, 2 um west of the
macro's clock pins, and the register tree puts its root and several gated
roots at the row start east of macro column 1. The cause is therefore the
grid at the row ends, not the buffer placement.

3 Change
========

The power grid stage now finds every row end by query, beside the macro
columns and at the core edge, and puts a VSS and VDD strap pair on M5 two
sites inside it. An end is skipped where a regular pair inside the row
already leaves no room. Where a regular pair straddles the end, the new
pair is moved inward to clear it. The M6 straps, and so the landing points
of the power sources, did not change.

4 Results
=========

The flow was rebuilt from floorplan to GDS on 4 threads with the netlist of
run bank_route_1, and the sign-off groups ir, power, grid, routing and slack
were run on it. The figures are compared in the following table.

========================== ================ ================
Figure                     bank_route_1     bank_ir_1
========================== ================ ================
VDD drop                   1.54% (10.8 mV)  1.42% (9.97 mV)
VSS drop                   1.31% (9.17 mV)  1.32% (9.21 mV)
``macro_clock_buffer_0``   5.94 mV          1.98 mV
``macro_clock_buffer_4``   5.28 mV          2.00 mV
Setup WNS at SS            +32.1 ps         +25.4 ps
Hold WNS at FF             +8.4 ps          +8.9 ps
Router markers             0                0
========================== ================ ================

The new pairs cleared the row ends of columns 0 and 2, but the two worst
places were unchanged. At both, the pair had been moved to 0.078 and
0.096 um from a regular strap of the other net, and the grid builder left
out the nearer strap (VDD at 108.64 um, VSS at 60.65 um) without an error.
A trial on the database of the tap stage kept both straps from a gap of
0.168 um and dropped them at 0.12 and 0.144 um.

The run also showed the next limit: ``clkbuf_leaf_5_core_clk``, midway
between two pairs, still lost 3.49 mV, which is 0.50% and leaves little
margin. Run bank_ir_2 follows.

5 Not run
=========

Only the five sign-off groups named above were run. DRC, LVS, the clock
checks and the function and logic groups were not run on this layout.
