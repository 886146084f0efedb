.. ============================================================================
.. integration.rst   Notes for placing the engine in the chip
.. ============================================================================

==================================
Hash Match Engine: Integration
==================================

1 Hand-off views
================

The engine is delivered as one hard macro, ``hme_top``, with the eight
``hme_bank`` partitions inside it. The views of both levels are written by
make from the final routed databases as they stand. Those of the top are
written under ``build/hme_top/`` and are listed in the following table.

======================== ====================================== ===============
View                     File                                   Target
======================== ====================================== ===============
GDS, banks merged        ``final/hme_top.gds``                  ``gds-top``
Abstract LEF             ``views/hme_top.lef``                  ``views-top``
Liberty (SS, TT, FF)     ``views/hme_top_{ss,tt,ff}.lib``       ``views-top``
Netlist                  ``views/hme_top.v``                    ``views-top``
SPEF (SS, TT, FF)        ``views/hme_top_{ss,tt,ff}.spef``      ``views-top``
SDC (func, shift)        ``views/hme_top.{func,shift}.sdc``     ``views-top``
======================== ====================================== ===============

Those of the bank are written under ``build/hme_bank/`` and are listed in
the following table.

======================== ====================================== ===============
View                     File                                   Target
======================== ====================================== ===============
GDS                      ``final/hme_bank.gds``                 ``gds-bank``
Abstract LEF             ``views/hme_bank.lef``                 ``views-bank``
Liberty (SS, TT, FF)     ``views/hme_bank_{ss,tt,ff}.lib``      ``views-bank``
Netlist                  ``final/hme_bank.v``                   ``route-bank``
SPEF (SS, TT, FF)        ``views/hme_bank_{ss,tt,ff}.spef``     ``views-bank``
SDC (func, shift)        ``views/hme_bank.{func,shift}.sdc``    ``handoff``
======================== ====================================== ===============

``make handoff`` writes the views of both levels, reads the top's back
(section 1.2) and copies every file into ``build/handoff/hme_top/`` and
``build/handoff/hme_bank/``. Its manifest ``build/handoff/manifest.csv``
lists each file with its level, kind, size in bytes, SHA-256 checksum and
the commit of the checkout that ran the hand-off, marked ``-dirty`` when
the checkout had changes. Every file must come from its level's final
database. A GDS, the bank's abstract and the bank's netlist must be newer
than the database, and the bank's timing views must carry its checksum in
their stamps, or the hand-off stops. ``make handoff-negative`` shows it
stopping on both.

1.1 Contents
------------

Each Liberty view is written in a timing session of its own, with only the
libraries of its corner loaded (SS at 0.63 V and 100 C, TT at 0.70 V and
0 C, FF at 0.77 V and 25 C) and the banks' views of the same corner. The
functional constraints are read without their input drivers, so that the
chip's own drivers are not counted twice. A view holds the setup and hold
arcs of every input, the clock-to-output arcs of every output, and the
insertion delay of ``core_clk`` and ``ring_clk`` as clock tree paths. The
path exceptions that end at the scan outputs are left out of the views,
so those arcs are tighter than the constraints. The macro's timing view is
typical only, so every figure of a path that touches it is an estimate, at
every corner of both levels. The macro's placeholder energy tables are
left out of the power view, and each macro counts 3 mW.

The SPEF of every corner is that of the final database, extracted with the
extractor and cut resistances that sign-off uses. The kit has one set of
extraction rules, so the three files are the same.

The SDC of each mode is the mode's constraints read on the routed database
with the SS parasitics and written out whole. The port budgets count from
the clock arrival at one named register, the one nearest the mean arrival
at SS, and the file needs no other script to be read.

The abstract closes M1 to M7 over the whole outline and holds the M8 and M9
straps as obstructions. Its supply pins are the pieces of the M9 straps
under each bump pad (section 4), so that the chip connects the engine at
its bumps alone.

1.2 Read-back
-------------

``make views-top-check`` reads the top's views back against the design. Every
signal pin of the abstract must lie on the edge and layer of its row in the
pin table (section 2), and within the row's span where one is given. The
outline, the obstructions, the supply pins under the bumps and the port
names of the abstract, the netlist and the Liberty views are checked as
well. At SS and FF the setup and hold arcs of 20 sample inputs are looked
up at the slews of the flow's own timing of the same ports, one corner a
session on the routed database with its parasitics, and must lie within
5 ps of the flow's figures. ``make views-top-negative`` shows the check
failing on an abstract with one pin moved to another edge and on one with
a pin moved to another layer.

The read-back of the views written from the routed databases of run
``hme_release_9`` (``make handoff`` in its clone) gave the results in the
following table. The negative run was made on the views of run
``hme_release_2``.

=============================== ========================= ===========================
Check                           Compared                  Result
=============================== ========================= ===========================
Signal pins, edge, layer, span  3,309 pins, 6 table rows  every pin as in the table
Outline and obstructions        M1 to M7                  520.56 x 260.28 um, closed
Supply pins under the bumps     28 VDD, 27 VSS bumps      60 and 67 pieces on M9
Port names                      LEF, netlist, SS and FF   3,309 ports in each
Setup and hold arcs, SS         80 arcs at 20 ports       largest difference 4.4 ps
Setup and hold arcs, FF         80 arcs at 20 ports       largest difference 3.6 ps
Negative run                    pin moved to the south    fails, as it must
                                edge, pin moved to M6
=============================== ========================= ===========================

2 Outline, pins and layers
==========================

The outline is 520.56 x 260.28 um. The engine routes signals up to M7 and
carries power on M8 and M9. The pins lie on the edges in the following
table.

=============================== =========== ===================================
Pins                            Edge        Position
=============================== =========== ===================================
``recon_*``                     North, M7   Centre, x 199.9 to 320.9 um
``probe_*``, ``core_clk``,      South, M7   Centre, x 205.1 to 315.5 um
``core_rst_n``
``result_*``                    South, M7   Lanes ``b`` and ``b+4`` under bank
                                            column ``b``
``ring_*``, ``scan_*``,         South, M7   West end, x 6.5 to 37.5 um
``test_mode``
``ref_in_*``                    West, M6    Spine, y 110.6 to 149.7 um
``ref_out_*``                   East, M6    Spine, y 110.6 to 149.7 um
=============================== =========== ===================================

3 Clocks, resets and test
=========================

``core_clk`` runs at 1.4 GHz and ``ring_clk`` at 100 MHz, asynchronous to
it. Each reset must be held for at least 80 ns with both clocks running. A
reset of one domain alone is allowed at any time and its effect on the other
domain is given in the interface (Hash Match Engine: Interface, section 5).
In functional mode ``scan_en`` and ``test_mode`` must be 0. In shift both
are 1 and both clocks run at 200 MHz. There are 17 scan chains, and chain 16
is on ``ring_clk``. Each ``scan_out`` follows the last flop of its chain, so
it toggles in functional mode and must be ignored there.

The core is in reset from the third rising edge of ``core_clk`` after
``core_rst_n`` falls until the third after it rises, and the ring from the
second edge of ``ring_clk``. Synthesis folds the ``test_mode`` bypass of the
core reset into the reset gating of the core registers, so ``core_rst_n``
has timing arcs to them in functional mode. With ``test_mode`` at 0 the pin
cannot change them, and the sign-off configuration declares these arcs as
a crossing with that reason.

The clock arrivals at the engine's registers, measured in run
hme_release_9 with the extracted wires, are listed in the following table
in ns. They are the top's own registers, and the banks' clock pins are
not counted. The clock pin of every result slice entry gate takes two
buffers more than the other gates, so that the enable from ``result_ready``
has more time, and the flip-flops behind those gates are clocked later.

======= ============ ====== ======= ======= ======= =======
Corner  Clock        Sinks  Minimum Mean    Maximum Skew
======= ============ ====== ======= ======= ======= =======
SS      ``core_clk`` 18,661 0.4712  0.5040  0.5654  0.0942
SS      ``ring_clk`` 264    0.2285  0.2313  0.2405  0.0121
TT      ``core_clk`` 18,661 0.3530  0.3776  0.4228  0.0698
TT      ``ring_clk`` 264    0.1665  0.1684  0.1771  0.0106
FF      ``core_clk`` 18,661 0.2869  0.3070  0.3430  0.0562
FF      ``ring_clk`` 264    0.1317  0.1338  0.1416  0.0099
======= ============ ====== ======= ======= ======= =======

Across the hierarchy, flat timing of both netlists with every bank on its
own parasitics read a skew of 106.1 ps at SS over 78,645 ``core_clk``
flip-flops, and 38.0 ps inside a bank (run hme_release_9).

The port budgets that the chip must meet are those of the constraints:
0.320 ns on ``recon_``, 0.290 ns on ``probe_``, 0.360 ns on ``result_``,
0.390 ns on the reference bus and 4.0 ns on the ring, each counted from the
mean clock arrival at the engine's registers.

3.1 Scan chains
---------------

Every flip-flop of the engine is on a scan chain except the stages of the
top's synchronizers. The test ports are used as listed in the following
table.

================================== ============ ============= ==============
Port                               Clock        Shift         Functional
================================== ============ ============= ==============
``scan_en``, ``test_mode``         \-           1             0
``core_rst_n``, ``ring_rst_n``     \-           1             Section 3
``scan_in[15:0]``                  ``core_clk`` Chain data    No effect
``scan_out[15:0]``                 ``core_clk`` Chain data    Ignored
``scan_in[16]``                    ``ring_clk`` Chain data    No effect
``scan_out[16]``                   ``ring_clk`` Chain data    Ignored
================================== ============ ============= ==============

In shift, ``test_mode`` opens the clock gates and bypasses the reset
synchronizers, so both resets must stay deasserted. The shift constraints
hold every port to 2.0 ns in and out, counted from the mean arrival of the
port's clock.

Chain ``2b+c`` enters at ``scan_in[2b+c]``, which is wired to ``scan_in[c]``
of bank ``b``. It runs through that bank chain, then through a share of the
top's ``core_clk`` flip-flops in the spine beside the bank, and ends at one
of the sixteen core flip-flops nearest the scan pins (x 26 to 45 um, in the
lowest spine rows), which drives ``scan_out[2b+c]``. The flow splits the
spine's core flip-flops by location. They are cut by x into four groups, one
for each bank column, each group by y into a north half for the bank above
and a south half for the bank below, and each half by x into a west share
for bank chain 0 and an east share for bank chain 1. The shares are equal in
count to within one flip-flop, and the spine is not evenly filled, so their
spans do not follow the bank edges. Chain 16 holds the flip-flops of the
ring node alone, and no chain crosses between the clocks.

The chains of the release layout (run hme_release_9) are listed in the
following table, from its chain report and that of the bank. The span is
that of the top's share without its last flip-flop. The north half lies at
y 125 to 159 um and the south half at y 101 to 129 um.

====== ============ ============== ====== ====== ====== ======= =================
Chain  Clock        Bank, chain    Bank   Top    Total  Inverts Span, x (um)
====== ============ ============== ====== ====== ====== ======= =================
0      ``core_clk`` ``u_bank0``, 0 3,749  1,165  4,914  no      North, 15 to 83
1      ``core_clk`` ``u_bank0``, 1 3,749  1,166  4,915  yes     North, 83 to 158
2      ``core_clk`` ``u_bank1``, 0 3,749  1,166  4,915  yes     North, 158 to 199
3      ``core_clk`` ``u_bank1``, 1 3,749  1,166  4,915  yes     North, 199 to 261
4      ``core_clk`` ``u_bank2``, 0 3,749  1,166  4,915  yes     North, 261 to 310
5      ``core_clk`` ``u_bank2``, 1 3,749  1,165  4,914  no      North, 310 to 360
6      ``core_clk`` ``u_bank3``, 0 3,749  1,165  4,914  no      North, 360 to 402
7      ``core_clk`` ``u_bank3``, 1 3,749  1,166  4,915  yes     North, 402 to 477
8      ``core_clk`` ``u_bank4``, 0 3,749  1,166  4,915  yes     South, 13 to 80
9      ``core_clk`` ``u_bank4``, 1 3,749  1,165  4,914  no      South, 80 to 158
10     ``core_clk`` ``u_bank5``, 0 3,749  1,165  4,914  no      South, 160 to 219
11     ``core_clk`` ``u_bank5``, 1 3,749  1,166  4,915  yes     South, 219 to 261
12     ``core_clk`` ``u_bank6``, 0 3,749  1,166  4,915  yes     South, 261 to 303
13     ``core_clk`` ``u_bank6``, 1 3,749  1,166  4,915  yes     South, 303 to 359
14     ``core_clk`` ``u_bank7``, 0 3,749  1,166  4,915  yes     South, 361 to 443
15     ``core_clk`` ``u_bank7``, 1 3,749  1,166  4,915  yes     South, 443 to 499
16     ``ring_clk`` \-             0      244    244    no      Ring node, 9 to 32
====== ============ ============== ====== ====== ====== ======= =================

Each bank's 7,498 flip-flops form its two chains, and the bank has no
synchronizer. The top's 18,895 scan flip-flops are 18,651 on ``core_clk``
and 244 on ``ring_clk``, the core reset's twelve copies (Hash Match Engine:
Specification, section 7) included. The kit's scan flip-flop has only an
inverted output, and each stage takes the QN of the one before, so a chain
of odd length returns the complement of the data shifted in.

A full load or unload of the longest chain takes 4,915 shift cycles
(24.6 us). The release run's shift simulation of the routed netlists ran
10,000 cycles at 5.0 ns with ``scan_en`` and ``test_mode`` at 1 and found
every chain whole.

The flip-flops left out of the chains are the two stages of fifteen
synchronizers, 30 in all, listed in the following table.

========================================== ============ =====
Synchronizer                               Clock        Flops
========================================== ============ =====
``u_core_reset_sync``                      ``core_clk`` 2
``u_ring_reset_core_sync``                 ``core_clk`` 2
``u_core_control.u_settings_request_sync`` ``core_clk`` 2
``u_core_control.u_bist_request_sync``     ``core_clk`` 2
``u_core_control.u_snapshot_request_sync`` ``core_clk`` 2
``u_ring_reset_sync``                      ``ring_clk`` 2
``u_core_reset_ring_sync``                 ``ring_clk`` 2
``u_ring_node.u_settings_ack_sync``        ``ring_clk`` 2
``u_ring_node.u_snapshot_ack_sync``        ``ring_clk`` 2
``u_ring_node.u_status_sync``, six bits    ``ring_clk`` 12
========================================== ============ =====

3.2 SRAM self-test
------------------

The 64 macros are tested by a March C- BIST that is started from the ring.
The eight banks run it together, and it ends by emptying the table. A start
is accepted only while the engine is disabled and idle. The ring accesses of
one BIST are listed in the following table, with their request packets for
a node reached with hops 0 (the hops go in bits 43:40, Hash Match Engine:
Interface, section 2.6).

===== ========================= ================== ===========================
Step  Access                    Packet             Next step when
===== ========================= ================== ===========================
1     Write ``CTRL`` = 0        0x1001_0000_0000   Response status 0
2     Read ``STATUS``, repeated 0x0005_0000_0000   ``transfer_busy`` 0 and
                                                   ``idle`` 1
3     Write ``BIST`` = 1        0x1006_0000_0001   Response status 0
4     Read ``STATUS``, repeated 0x0005_0000_0000   ``bist_running`` 1
5     Read ``STATUS``, repeated 0x0005_0000_0000   ``bist_running`` 0 and
                                                   ``bist_done`` 1
6     Write ``CTRL`` = 1        0x1001_0000_0001   Response status 0, then
                                                   ``enabled`` 1
===== ========================= ================== ===========================

``bist_pass``, read with ``bist_done`` in step 5, is 1 when no macro failed.
Step 6 may also be written while BIST runs, and the enable is then stored
and applied when BIST ends. A ``CTRL`` write answers with status 1 while an
earlier settings transfer is in flight, and the ``BIST`` write answers with
status 1 only while the core is in reset. Either must then be written again.
Bits 0 to 5 of ``STATUS`` lag the core by up to three ring cycles, so a read
soon after the ``BIST`` write can still show the done and pass bits of an
earlier BIST or an earlier refusal. The first read of step 4 should
therefore come at least six ring cycles after the write's response, as the
testbench's ``bist`` run does after its start under traffic.

A start while the engine is enabled, or disabled but not yet idle, is
refused. The write still answers with status 0, and the core only sets
``bist_refused``, which stays set until the next start that is accepted.
``bist_done`` and ``bist_pass`` keep the result of the last BIST that ran,
and traffic and results go on as before. A refusal read in step 4 sends the
sequence back to step 1.

BIST takes exactly 1,539 core cycles (1.10 us) in each bank, and at most
4,096 core cycles (2.92 us) for the engine. From the response to the
``BIST`` write to the response of the first ``STATUS`` read that showed
``bist_done``, the testbench measured 1,625 core cycles (1.16 us, about 116
ring cycles), polls included. It did so at RTL at commit 062d2b0 and on the
final netlists of run ``hme_release_2``. While BIST runs, ``recon_ready``
and ``probe_ready`` are 0. A frame that goes on after BIST has lost the
entries of its earlier CUs, and a start block held at the recon input is
inserted after BIST.

The testbench's ``bist`` run is the worked example. It starts BIST under
traffic, disables the engine, waits for ``idle``, starts BIST again and
writes ``CTRL`` = 1 at once. The accesses and the reads at which ``STATUS``
changed, on the final netlists of run ``hme_release_2``, are listed in the
following table in core cycles from the start of the run.

=========== ============================== ======== ===========================
Core cycle  Access                         STATUS   State
=========== ============================== ======== ===========================
300         Read ``STATUS``                0x002    Enabled, traffic running
538         Write ``BIST`` = 1, status 0   \-       Under traffic
678         Read ``STATUS``                0x022    Enabled, start refused
986         Read ``STATUS``                0x020    Disabled, draining
1,252       Read ``STATUS``                0x021    Idle
1,406       Write ``BIST`` = 1, status 0   \-       ``CTRL`` = 1 follows
1,518       Read ``STATUS``                0x004    Running, enable held
3,031       Read ``STATUS``                0x01A    Done and passed, enabled
=========== ============================== ======== ===========================

A BIST that finds a fault has not been simulated, since no macro fault can
be injected at the ports.

3.3 Sustained rates
-------------------

The engine sustains eight probes and one insert per cycle when the hashes
are evenly spread and each CU has four bundles and four blocks. A
bundle of CU ``k`` waits for the last block of CU ``k-1``, and the blocks of
CU ``k`` may be offered only after its bundles, so inserts and probes
overlap only while the engine holds the next CU's bundles. The engine
holds up to eight bundles that wait for release (Hash Match Engine:
Interface, section 2.3), enough for CUs of four bundles. Larger CUs and
random hashes give the lower rates in the following table, where the CU
size is the number of bundles and of blocks in each CU.

========= ============= ======== ======== ===============================
CU size   Hashes        Probes   Inserts  Source
                        a cycle  a cycle
========= ============= ======== ======== ===============================
4         Even          8.0000   1.0000   Run ``workload``, RTL
8         Even          6.7      0.84     Scratch runs, estimate
16        Even          4.7      0.59     Scratch runs, estimate
4         Random banks  6.3378   \-       Run ``random``, RTL
========= ============= ======== ======== ===============================

The measured rates are the testbench's own figures over its steady window
(2,000 cycles for ``workload``, 900 for ``random``), run at commit 062d2b0
with the named test and seed 1. The testbench's workload has a fixed CU of
2x2 blocks with four bundles, and no plusarg or option changes it, so the
rates for larger CUs were not measured for these notes. The figures for
eight and sixteen come from earlier scratch runs that are not part of the
testbench (Hash Match Engine: Verification, section 4) and are estimates.
In the ``random`` run the blocks lead the bundles, so no bundle waits for
its front, and the limit is the banks, each of which reads one bucket per
cycle.

4 Supply
========

The supply is fed by package bumps at 50 um pitch over the whole outline,
in 11 columns and 5 rows, with VDD and VSS alternating along rows and
columns. The bump at the south-west corner is VDD. Each bump has a 16 um
pad, which lands on the M9 straps of its own net. The static drop is given
in section 5.

5 Power and IR drop
===================

Power is computed at the typical corner (TT, 0.70 V) from the gate-level
activity of the testbench's ``virus`` run on the final netlists, with every
bank's own netlist in place. The virus reads in every bank on every cycle
with an insert every cycle, hits the tag in all ways and toggles the
reference bus every cycle. The run prints the bounds of its steady section,
from the first edge at which the table is full and every bank reads and
takes an insert to the last (353.787 to 641.529 ns, 403 core cycles of a
run of 876.99 ns). The sign-off command averages the activity over that
section only, so reset, start-up, fill and drain do not lower the figure,
and finds every pin annotated.

The macro has no power model. Its Liberty view is used without the
placeholder energy tables, and each macro counts 3 mW with both ports busy,
which is an estimate. Every power and drop figure below rests on it. The top
counts each bank as a macro of 63.59 mW, the bank's own sign-off figure at
the virus (run bank-power-window, and again in run hme_release_9), so that
the top's drop analysis draws the banks' current at their landing points.
The power of each level at the virus is listed in the following table (run
hme_release_9).

========== ========== ============= ======= ======= =======
Level      Sequential Combinational Clock   Macros  Total
           (mW)       (mW)          (mW)    (mW)    (mW)
========== ========== ============= ======= ======= =======
hme_bank   20.31      13.86         4.79    24.63   63.59
hme_top    31.28      96.59         10.11   508.72  646.70
========== ========== ============= ======= ======= =======

The bank's macro group reads 24.63 mW, which is 0.63 mW above eight times
3 mW. The report does not break that difference down. The top's macro
group is eight times 63.59 mW.

The limit of 3% per rail holds at 1.25 times the virus power. The drop is
computed at the virus power itself, and static drop is linear in current,
so the limit there is 3% / 1.25 = 2.4% of 0.70 V. The top's analysis feeds
each bank at the same landing points that are the sources of the bank's own
analysis, so the two drops add. The 2.4% is shared as 0.6% in a bank and
1.8% at the top. The drops are listed in the following table (run
hme_release_9).

========== ====== ======= ======= ======== ======================================
Level      Rail   Limit   Drop    Drop     Worst instance
                  (%)     (%)     (mV)
========== ====== ======= ======= ======== ======================================
hme_bank   VDD    0.6     0.42    2.97     ``clkbuf_leaf_4__08032_``
hme_bank   VSS    0.6     0.46    3.21     ``rebuffer1737``
hme_top    VDD    1.8     2.08    14.5     ``_061680_``
hme_top    VSS    1.8     1.68    11.8     ``rebuffer10389``
========== ====== ======= ======= ======== ======================================

The top meets its share on VSS and misses it on VDD. Its worst VDD cells
lie in the spine's middle rows at x = 366 um, y = 123.9 um, where the
repair at global routing moved 17 inverters in and sized them up. The
drivers of the result ports in the spine's lowest rows, which have an M6
pair of their own under them, read 12.3 mV. The worst drops of the two
levels add to 2.50% on VDD and 2.14% on VSS at the virus power, or 3.13%
and 2.68% at 1.25 times it, against 3%. A spine cell's supply does not
pass through a bank's grid, so the worst drop that one cell sees is the
top's figure, 2.59% on VDD at 1.25 times the virus power, within the 3%
rail limit; the sum of the two levels' worst drops, which the shared limit
counts, is within it on VSS and not on VDD. ``signoff/pending`` lists the
top's drop. The percentages are of the typical supply of 0.70 V. No drop
was computed at the slow corner's 0.63 V.

5.1 Activity files
------------------

``make activity`` writes the activity of the virus and of the sustained
workload as VCD into ``build/handoff/activity``. Both come from the
top-level testbench on the final netlists, over the window of the
power-ratio check, 200 core cycles from cycle 600 (428.757 to 571.557 ns).
The top's file holds every net of ``hme_tb.dut``, the banks included, and
the bank's file holds those of bank 0 (``hme_tb.dut.u_bank0``). Each file
is read back by the timer onto the final netlist of its level at TT, and
every pin is annotated. The results are listed in the following table.

========================= ======== ========== ================
File                      Size     Pins       Cell power (mW)
========================= ======== ========== ================
``hme_top_virus.vcd``     1,737 MB 1,307,054  345.76
``hme_top_workload.vcd``  737 MB   1,307,054  170.20
``hme_bank_virus.vcd``    147 MB   119,217    33.21
``hme_bank_workload.vcd`` 57 MB    119,217    15.32
========================= ======== ========== ================

The virus draws 2.03 times the cell power of the workload at the top and
2.17 times in the bank, against at least 1.4. The window of these files
lies inside the virus's steady section, over which the sign-off averages
the bank's cells at 38.96 mW (the total less the macro group). The two
figures come from different tools and windows and are not compared. The cell power leaves out the 3 mW macro estimate. No SAIF file is
delivered, since the timer cannot write one and the simulator's activity
count did not finish on one bank over the window in more than 30 minutes.

6 Open items
============

The engine is not signed off. The open items are kept in
``signoff/pending`` and summarized in the README.
