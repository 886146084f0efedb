.. ============================================================================
.. top_place_2.rst   Probe queues fixed beside their banks
.. ============================================================================

==========================================
Run top_place_2: probe queues at the banks
==========================================

1 Run
=====

The flow of run top_place_1 was run again with the entry flip-flops of each
probe queue fixed in the spine rows next to their bank (section 4 of that
record). Netlist, bank views and settings were otherwise the same.

2 Results
=========

The queues stood under their banks and every queue-to-bank path met. The
worst paths then ran through the buffer trees that electrical repair had
built for the fanout of the broadcast nets. The failing-path report gave
these lines (times in ps, distance in um)::

   end                       start                    slack  logic  buffers  wire  distance
   u_bank3/cfg_tile_y1       u_sequencer.cfg_tile_y1  -177.7   13.5    624.1  88.9     436.5
   u_hash_gen.recon_accepted recon_valid              -149.6   22.0    324.3  79.6     383.0
   queue 4 entry 3 data      u_probe_xbar.decode_rank -130.4  219.6    384.1 128.8     233.8

Setup WNS was -177.7 ps and TNS -11,234 ps, and electrical repair made WNS
67 ps worse than global placement had left it. The trees were built for
slew, load and fanout alone, with up to twelve buffers of 50 ps on a
436 um net.

3 Fix
=====

A setup repair now follows electrical repair at placement. The figures
before and after are listed in the following table. Run top_place_3 kept
the netlist and the bank views of run top_place_1.

=========================== ============== ==============
Figure                      top_place_2    top_place_3
=========================== ============== ==============
WNS, detailed placement     -177.7 ps      -84.8 ps
TNS, detailed placement     -11,234 ps     -766 ps
Failing registers and ports 69             8
Cells                       not read       64,097
SLVT share                  not read       13.0%
=========================== ============== ==============

The paths that remained in run top_place_3 all start at a port. The worst
ran from ``core_rst_n`` to the output ports that the reset gates (-84.8 ps
at ``result_valid``), and the rest came from ``recon_valid`` and
``result_ready`` (-26.6 ps and -12.5 ps). Run top_place_4 records them on
the current netlist.
