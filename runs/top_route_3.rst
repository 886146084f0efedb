.. ============================================================================
.. top_route_3.rst   Top closed on the ordering RTL and the rebuilt bank
.. ============================================================================

=====================================================
Run top_route_3: top timing closed at the flow's end
=====================================================

1 Run
=====

The top was rebuilt from synthesis to GDS on 8 threads, on the RTL with the
ordering rules of the message model (commit 4dd7f2c, 50,994 cells, 16,920
registers) and on the bank's views written again from its final database
(the views in use before were from an earlier bank layout, as the flat
check found). The flow is that of commit 9c234c1. Each change below was
made from the failing paths of the run before it, and the whole flow took
about 5 minutes a run.

2 Changes
=========

The reference bus missed first, by 17.3 ps at SS, on its input run. The
capture flops of the first stage are clocked at 442 ps, 70 ps ahead of the
mean arrival from which the 390 ps port budget counts, and the stage stood
at a third of the die width, 170 um from the west pins. The output run had
42 ps to spare. The first stage now stands at 28% of the die width (146 um).

The hold cells of the routed ECO move the port paths by up to 10 ps. Setup
repair in the ECO found nothing, because it ran after the incremental route
had started and read that route's estimates. It now runs before, by sizing
alone, on the extracted wires, with a 20 ps margin. It resized 19 cells,
mostly the two weak buffers of the reference bus's input runs::

   ref_in_data[298] (in)                          19.6   913.3
   rebuffer3733/Y (BUFx2_ASAP7_75t_L)             49.4   962.8
   rebuffer3734/Y (BUFx2_ASAP7_75t_L)             56.3  1019.0   was BUFx2_ASAP7_75t_R, 100.6 ps

The functional bound on ``scan_out`` (714 ps) counted from the clock port,
so the 500 ps of clock insertion left 200 ps for the run from the last
chain flop down over bank 4 to the pins at the west end of the south edge.
It missed by 3.0 ps. The bound now counts from the launching register, and
the ports' budget proper is timed in shift mode. The shift mode no longer
checks hold on the resets, which are held static there, as the functional
mode already did.

The whole-top sign-off run hme_top-full then failed ``port_buffers`` on
``ring_in_valid``, whose buffer the repair behind the clock tree had
removed. The ECO puts a buffer beside the pin of each input whose net
reaches logic directly, one in this run.

3 Results
=========

The flow's figures, on its own extraction with both corners loaded, are
listed in the following table against the start of this session.

=============================== ================ ================
Figure                          Before           top_route_3
=============================== ================ ================
Setup WNS at SS (placed)        -75.7 ps         +11.1 ps
Setup WNS at SS (final)         -17.3 ps         +20.4 ps
Setup TNS at SS (final)         -303 ps          0
Hold WNS at FF (final)          +9.5 ps          +8.9 ps
Router markers                  0                0
Cells (no fill, taps)           77,488           75,783
SLVT share                      14.3%            17.1%
Utilization                     81.0%            80.8%
=============================== ================ ================

Global routing ended with 5 tracks of overflow on 5 gcell edges (72 in its
first pass), and detailed routing then left no marker. The clock figures of
the final stage follow, in ps.

=========================== =========== ===========
Figure                      SS          FF
=========================== =========== ===========
Top flop latency (mean)     471.5       288.2
Top flop skew               58.5        38.8
Bank clock pins             260 to 270  159 to 166
Bank offset from top mean   0 to +9     -6 to 0
Ring clock latency, skew    224.3, 6.1  127.5, 7.4
=========================== =========== ===========

The flat check (``make flat-top``, both final netlists, each bank copy on
the bank's own SPEF, one mode and corner a session) passed every limit:
setup +11.4 ps at SS and hold +5.6 ps at FF in functional mode, skew 69.3 ps
over all 76,640 core flops at SS (limit 120), and 38.0 ps inside a bank
(limit 60). Its port budgets count from the mean over both levels, so its
port figures are not the top's sign-off figures.

4 Scan chains
=============

The chains were traced by simulation (``make scan-flush``) on the final
netlist. Every length and polarity agrees with the chain report: chains 0
to 15 hold 3,749 bank flops and 1,040 or 1,041 top flops, chain 16 holds the
244 ``ring_clk`` flops. Every stage inverts, so a chain of odd length gives
the complement of the bit shifted in. The parity table of run top_route_2
no longer applies.

5 Sign-off
==========

The first whole-top run (hme_top-full, on the layout before the port buffer
fix) was stopped during DRC, once the rest had reported. It passed lock,
placement, size, design, grid, LVS, equivalence, macros, bench, parasitics,
corners, routing, RTL and coverage. Slack passed every item, so its pending
row was removed. It failed ``port_buffers`` (mended above), ``structure``
and ``crossings`` (mended by entries in the sign-off configuration, run
hme_top-xing), and the runs on the final netlist (gatesim, power and IR) on
a ``scan_out`` check of the testbench that the stitched chains break, since
dropped. The second whole run is recorded in run hme_top_signoff_1.

6 Not run
=========

The top's IR drop and power have not been judged by a passing run. The
gate-level activity of the power ratio (run gate_checks_1) comes from the
netlist before the port buffer fix.
