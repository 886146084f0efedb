.. ============================================================================
.. gate_checks_1.rst   Scan, reset, BIST and power on the final netlists
.. ============================================================================

=====================================================
Run gate_checks_1: own checks on the final netlists
=====================================================

1 Run
=====

The project's own gate-level checks ran on the final netlists of both
levels (bank of 22,695 synthesized cells, top of run top_route_3) in the
simulator, four-state from X with the kit's cell models and no timing.
``make gate-checks`` runs them, and ``make gate-negative`` runs each on a
broken input, where each failed as it must. The results are listed in the
following table.

====================== ============ ====================================== ======
Check                  Target       Result                                 Time
====================== ============ ====================================== ======
Scan shift, bank       scan-flush   2 chains of 3,749, lengths and         2 s
                                    polarity as reported
Scan shift, top        scan-flush   17 chains (4,789, 4,790 and 244),      8 s
                                    every bit compared
Four-state reset       reset-x      every control output 0 in reset from   2 s
                                    the second clock edge, known after it
BIST, final netlist    bist-gate    refused under traffic (STATUS 022),    6 s
                                    then run and passed (STATUS 01a)
Virus power ratio      power-ratio  1.173, limit 1.4 (miss)                12 min
====================== ============ ====================================== ======

The negative runs were a bank netlist with chain 0 cut at flop 1,874
(measured 1,875 long, 3,004 bits wrong), a chain report with chain 5's
parity flipped, a bank whose reset capture flop is fed X (every control
output unknown), a bank with ``bist_fail`` tied high (STATUS 00a at the end
of BIST) and the workload's power given for both runs (ratio 1.000).

2 Reset
=======

Both resets were held low for 80 ns from time 0 and released, and 600 core
cycles followed. At the top ``recon_ready``, ``probe_ready``,
``result_valid`` and ``ref_out_valid`` are known from 1.428 ns and
``ring_in_ready`` and ``ring_out_valid`` from 11.4 ns. The data outputs
``result_cand_valid`` and ``ring_out_data`` stay unknown while their valid
is 0, which the interface allows, and ``scan_out`` follows the last flop of
each chain. The run starts from X only, not from a random state, and
covers neither reset alone nor a reset in mid-traffic.

3 Power
=======

Each run dumped every net over core cycles 600 to 800, in which both drove
8 probe lanes and 1 block a cycle. Power was computed at TT with every pin
annotated (1,259,483 pins), pin capacitance only and no wire parasitics.
The standard-cell power is listed in the following table, in mW.

================ ========== ========== ========
Group            Virus      Workload   Ratio
================ ========== ========== ========
Sequential       107.4      90.4       1.188
Combinational    48.3       37.0       1.303
Clock            37.5       37.3       1.007
Total cells      193.2      164.7      1.173
================ ========== ========== ========

The ratio misses 1.4. Flop internal power and clock power are 74% of the
total and barely differ, because the sustained workload already runs every
bank at full rate. The virus adds hits in all ways and a reference bus that
toggles every cycle instead of about half the cycles. The virus dump comes
from the top netlist before the port buffer of run top_route_3, which
changes one buffer. The workload was run again on the final netlist and
gave the same figures to the last digit shown.
