.. ============================================================================
.. timing_audit_1.rst   Run time of the top's timing audit
.. ============================================================================

==================================================
Run timing_audit_1: where the top's audit spends
==================================================

1 Cause
=======

In run hme_release_5 the sign-off command's timing audit of the top, in
the functional mode at SS, ran for 54 minutes against a time-out of 60. On
a machine that ran that step about 2.5 times slower it was stopped at the
time-out, so a clean rebuild did not sign the top off there.

The audit's session script of hme_release_5 (``timing/func/SS/audit.tcl``)
was run again in a scratch folder on the same layout and parasitics, with a
time stamp printed between its steps and around each search from a port.
The copy was only read for its times and is not kept in the repository. It
took 41.8 minutes on one thread, with the machine shared with three
simulation runs, and its steps took the times in the following table.

=========================================== ========= ==========
Step                                         Time (s)  Share
=========================================== ========= ==========
Libraries, layout, constraints, parasitics     212.0        8%
First timing update                             40.7        2%
Clock pairs and register-to-register ends       89.6        4%
Searches from and to each port, twice         2,134.6       85%
Exceptions and the rest                         28.5        1%
=========================================== ========= ==========

The 3,210 searches from the 1,605 inputs took 2,131.8 s, 0.66 s each,
while the 3,404 searches to outputs took 0.2 s in all. A search from one
input costs about the same whatever its fan-out cone: from a probe hash
bit (two ends) it took 0.69 s, and from one register's clock pin 0.87 s.

2 What the constraints change
=============================

The input delays count from a reference register clock pin at the mean
arrival of the tree. In a separate session, five inputs were searched with
that form and then with the mean arrival given as a number. The number
made each search slower, not faster (0.86 to 0.96 s against 0.59 to
0.73 s), and searches from outputs stayed under 20 ms in both. The
exceptions are held back during the first half of the searches and
replayed for the second, and both halves take the same time a search.
So the audit's time follows the count of inputs, which the interface
fixes, and the size of the timing graph, and no change of the constraints
that keeps them as strict shortens it.

The log's 1,000 warnings STA-1010 ("No common period was found between
clocks core_clk and ring_clk") come from the same searches. The core
period of 714 ps and the ring period of 10 ns have no common multiple that
the timer tries, and every path between the clocks is bounded by
``set_max_delay -ignore_clock_latency`` instead, so the common period is
never needed. Both periods are limits of the specification and stay.

3 Fix
=====

The top's sign-off configuration sets ``patience = 4``, which multiplies
every tool's time-out. The audit's 54 minutes in hme_release_5 would need
about 135 on the slower machine, against 240 allowed. The next release run
records the audit's time (``timing/func/SS/audit.log``).
