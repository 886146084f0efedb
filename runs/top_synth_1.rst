.. ============================================================================
.. top_synth_1.rst   First synthesis of the top with the bank boxed
.. ============================================================================

=====================================
Run top_synth_1: top synthesis
=====================================

1 Run
=====

``hme_top`` was synthesized with the eight ``hme_bank`` instances as black
boxes, from the RTL's own ports. With no timing view of the bank, synthesis
takes its outputs to arrive at 0.4 of the period and its inputs to be due at
0.6, so the paths to and from the banks are estimates only.

2 Results
=========

The netlist holds 44,421 cells, 15,503 of them registers, and 129 clock
gates, with 7,751 um2 of cell area and an SLVT share of 4.0%. The
specification estimates 36,000 instances, and the sign-off size limit of the
top is 108,000 (1.5 times 72,000).

3 Paths that miss
=================

By the synthesis estimate the clock is missed by 70 ps. The two latest paths
of the estimate are listed in the following table, with the cells on each
path (its depth) and the reason seen in the report.

============================================= ============================================================== ====== ======= =====================================
Startpoint                                    Endpoint                                                       Depth  Slack   Cause
============================================= ============================================================== ====== ======= =====================================
``u_probe_xbar.decode_rank[21]``              ``u_probe_xbar.gen_bank[1].u_queue.gen_entry[1].u_clock_gate``  5      -70 ps  Fanouts of 29 and 42 on the rank
                                                                                                                             decode ahead of a clock gate enable
``u_core_reset_sync.stage2``                  ``result_valid[0]`` (output port)                               4      -69 ps  Reset gate after the register on an
                                                                                                                             output with 360 ps outside the block
============================================= ============================================================== ====== ======= =====================================

The report lines of the first path are these::

   arrival      load      slew  pins  cell
   166.833   26.1044   164.717    29  DFFHQNx2_ASAP7_75t_L (left to layout)
   234.358   23.6691   110.664    28  INVx3_ASAP7_75t_SL (_049859_)
   358.179   15.9361   189.953    19  AO32x1_ASAP7_75t_L (_050222_)
   521.954   29.0199   213.074    42  AND2x2_ASAP7_75t_R (_050223_)
   561.149    1.2792    26.541     1  OR4x1_ASAP7_75t_L (_050231_)
   602.044    0.9283    27.137     0  OR5x1_ASAP7_75t_L (_050246_)

Both paths need an RTL change rather than a setting: the queue's gate enable
needs a registered decode, and ``result_valid`` must leave from a register
with the reset applied ahead of it. Synthesis also warned that a read of
``buffer`` in ``hme_result_slice.v`` line 68 can pass the end of
``[416:0]``.

4 Not checked
=============

The top was not placed, and its paths to the banks were not timed against a
view of the bank.
