.. ============================================================================
.. gate_checks_2.rst   Own checks on the final netlists of the dense grid
.. ============================================================================

====================================================
Run gate_checks_2: own checks on the final netlists
====================================================

1 Run
=====

The project's own gate-level checks ran in the simulator on the final
netlists of the bank and of the top of build top_route_5 (commit c05e400),
by ``make scan-flush reset-x bist-gate`` and ``make power-ratio``::

   PASS scan_shift_simulation hme_bank: every chain whole
   PASS scan_shift_simulation hme_top: every chain whole
   PASS reset_four_state hme_bank: every control output known and 0 in reset, and known after it
   PASS reset_four_state hme_top: every control output known and 0 in reset, and known after it
   PASS bench bist on the final netlist
   FAIL virus_power_ratio: ratio 1.177 below 1.4

2 Power ratio
=============

Both runs take 200 core cycles with 8 probe lanes, 1 block and 8 results a
cycle. The virus toggles the reference bus every cycle, the workload 0.48
times a cycle. Power at TT, in mW:

============== ======== ========== =======
Group          Virus    Workload   Ratio
============== ======== ========== =======
Sequential     107.425  90.431     1.188
Combinational  50.027   37.953     1.318
Clock          37.454   37.186     1.007
Cells          194.906  165.570    1.177
============== ======== ========== =======

The ratio is 1.173 in run gate_checks_1 on the earlier layout, and stays
below 1.4 because the workload already runs the banks at full rate, so
flip-flop and clock power barely change (``signoff/pending``,
virus_power_ratio).
