.. ============================================================================
.. specification.rst   Function, timing and floorplan of the engine
.. ============================================================================

=====================================
Hash Match Engine: Specification
=====================================

1 Design
========

The hash match engine (HME) holds the intra-block-copy hash table of one
screen-content AV1 encoder core. Reconstructed luma enters as one 8x8 block
of 8-bit pixels (512 bits) per cycle. Each block is hashed to a 32-bit CRC-32C
and its position is inserted into one of eight banks. Mode decision probes the
table with up to eight source-block hashes per cycle, and each bank returns
the four best block-vector candidates of each probe on its own result lane.

The engine runs at 1.4 GHz (0.714 ns) at the SS corner (0.63 V, 100 C) in
ASAP7. It is hierarchical. One hardened partition, ``hme_bank``, is placed
eight times (``u_bank0`` to ``u_bank7``) around a horizontal spine that holds
the top-level logic of ``hme_top``. The sizing parameter ``WAYS`` (ways per
bucket) is 16, and 8 is accepted. Ports and registers are given in the
interface document (Hash Match Engine: Interface).

2 Units
=======

The top level holds the units in the following table.

==================== ================== =======================================
Unit                 Module             Function
==================== ================== =======================================
Hash generator       ``hme_hash_gen``   Registers the block, computes CRC-32C
                                        in two stages, forms the insert
Sequencer            ``hme_sequencer``  Tracks the front, holds bundles, runs
                                        the frame barrier, enable and idle
Probe crossbar       ``hme_probe_xbar`` Per-bank probe queues, bank probe
                                        ports, result slices
Ring node            ``hme_ring_node``  CSR ring node on ``ring_clk``, the
                                        crossings and BIST start
Reference pipeline   ``hme_ref_pipe``   Two stages of the reference bus
==================== ================== =======================================

Each bank holds the units in the following table.

==================== ==================== =====================================
Unit                 Module               Function
==================== ==================== =====================================
Bucket table         ``hme_bucket_table`` Eight macros, fill state, insert
                                          path, March C- BIST
Probe pipeline       ``hme_probe_pipe``   Tag compare, forwarding, valid-region
                                          filter, vector cost
Sorter               ``hme_sorter``       Best four by cost, result FIFO and
                                          result port
==================== ==================== =====================================

Macros, clock gates, synchronizers and reset synchronizers are reached
through the wrappers ``hme_sram_128x64``, ``hme_clock_gate``, ``hme_sync`` and
``hme_reset_sync``.

3 Hash and table
================

3.1 Hash
--------

The hash is CRC-32C (polynomial 0x1EDC6F41, reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF) over the 64 pixels of the block in raster
order, pixel (0,0) first. The check value of the ASCII string "123456789" is
0xE3069283. Probe hashes are computed by the same rule outside the engine.

The hash is split as in the following table.

========== ============================================
Bits       Use
========== ============================================
2:0        Bank
9:3        Bucket within the bank
31:10      Check tag source; the tag is bits
           ``[10 +: TAG_BITS]``
========== ============================================

3.2 Buckets and entries
-----------------------

A bucket is one row across the bank's eight 128x64 macros (512 bits) and
holds ``WAYS`` entries of ``512/WAYS`` bits. Way ``w`` occupies bits
``[w*E +: E]`` of the row, with ``E = 512/WAYS``, so macro ``m`` holds bits
``[64*m +: 64]``. An entry holds the fields in the following table, from bit 0
up, and unused bits are 0.

========== ===========
Field      Width
========== ===========
x          9
y          9
tag        TAG_BITS
========== ===========

Each bucket has a fill state in flip-flops: a write pointer of
``log2(WAYS)`` bits and a full flag. Ways below the pointer, or every way
once the bucket is full, are valid. An insert writes the way at the pointer,
which is the oldest way once the bucket is full, and advances the pointer;
at the wrap the full flag is set. The macro's bit mask limits each write to
its own way. Reset and the frame clear empty every bucket in one cycle, so
the macros are never initialized. The age of a valid way is its distance
behind the pointer: the way just written has age 0.

3.3 Macro
---------

``fakeregfile_128x64`` has one read and one write port, both on ``core_clk``.
A read registers its address at the rising edge and gives the word after the
clock-to-output time. A write takes effect at the rising edge, for the bits
set in the mask. A read of a word that is written at the same edge returns X
in the written bits, so the design never reads a word in the cycle it is
written. The project's own model of the macro behaves so.

4 Ordering rules
================

4.1 Front and release
---------------------

Every recon block carries its CU number (8 bits, modulo 256), a last-block
flag and a start flag. The reconstruction front is the newest CU whose last
block has been dispatched to the banks. A bundle of CU ``k`` is released to
the crossbar when the front has reached ``k-1``, which is tested as
``(front - k + 1) mod 256 < 128``.

Reconstruction follows mode decision, so the blocks of a CU must be offered
only after every bundle of that CU has been accepted. A CU is in flight from
the acceptance of the first bundle of its own or of any later CU to the
acceptance of its last block, so CUs without bundles count, and at most 127
CUs may be in flight.

The front is unknown after a core reset and becomes known at the first last
block dispatched after the reset. The first bundle released after the reset,
or that block if it comes first, applies the settings shadow. The first CU
after the reset is the CU of the first bundle accepted since the reset. A
bundle of the first CU that finds the front unknown is released without
waiting for any block, because the CU before it may have ended before the
reset, and mode decision offers the first CU's blocks only after their
results. Such a release leaves the front unknown, because blocks of the CU
before can still arrive. When the first CU starts a frame against the
unknown front, its start bundle clears at once (section 4.3), and the later
bundles of that CU wait for no block until its own last block is
dispatched, known front or not. Bundles of later CUs wait until the front is
known and has reached their CU number less one. No bundle after a core reset
therefore waits for a block of its own CU or of a later one. Once the front
is known, the front test applies to every other bundle, and only a start
bundle loads the front (section 4.3). Enabling the engine changes neither
the front nor the record of released bundles (section 4.4).

A probe observes a prefix of its bank's insert stream, which holds at least
every insert of CUs before its own. Any later insert is a position that the
valid-region filter rejects for this CU, so the one visible freedom is an
entry evicted by a later insert. At the bank's own ports the rule is exact: a
probe sees every insert that reached the bank at least one cycle earlier,
with its eviction. The release path is at least one cycle longer than the
insert path, so the probe of CU ``k`` reaches its bank after the last insert
of CU ``k-1``.

After a core reset that no start bundle has followed, the bundles of the
first CU released with the front unknown have no visibility guarantee
towards the CU before them: they may miss its inserts that are accepted
after the reset. When the reset has discarded the start bundle of a frame,
the engine cannot tell that the frame has started, so every bundle of that
frame released ahead of its start block may also match blocks of the old
frame that were inserted after the reset. The start block's own clear
removes them before the first insert of the new frame (section 4.3). The
bundles of a first CU that starts a frame against the unknown front keep
the guarantee, since every block of an earlier CU stays out of the table
after that clear: they see no entry of the old frame and every insert of
the new frame before them. Every other bundle follows the rule above, and
until the next frame start it sees only inserts made since the reset.

4.2 Forwarding
--------------

An insert updates the fill state in the cycle it reaches the bank and is
written to its macro two edges later. A probe reads the fill state and the
macro together, so the fill state can show a way that the macro does not hold
yet. The probe pipeline captures the write register (the insert that the
macro writes at the probe's read edge) with the probe, and uses that entry in
place of the macro's bits for its way. The captured set does not change
later, because nothing stalls between the macro read and the result FIFO.

4.3 Frame barrier
-----------------

CU numbers run on across frames, so the front needs no reload at a frame
change and a late block of the old frame cannot pass the barrier early. When
the bundle with ``probe_start`` of CU ``k`` reaches the sequencer, the
sequencer waits until the front has reached ``k-1`` and every result of
earlier bundles has been delivered. It then dispatches the clear to every
bank in the insert slot, applies the settings shadow, loads the front with
``k-1`` and releases the bundle. As a bundle of the first CU after a core
reset that finds the front unknown, it waits for no front, and it leaves the
front unknown (section 4.1).

The recon block with ``recon_start`` of CU ``k`` (the start block) waits at
the recon input until a bundle of CU ``k`` or later has been released since
the last core reset, or until the bundle that waits for release is later than
the start bundle of CU ``k``. It does not wait while no bundle has been
accepted since the last core reset. In normal operation the start bundle
itself lets the start block pass. The other two cases let traffic resume
when a core reset has discarded the start bundle. Blocks of a CU are offered
only after every bundle of that CU has been accepted, so a start block that
comes before any bundle after the reset had its start bundle accepted before
the reset, and no clear of that bundle is still to come.

When the start block may pass and a block has been dispatched since the last
clear or core reset, the start block dispatches a clear of its own ahead of
its insert. In normal operation the start bundle's clear lies between the old
frame's blocks and the start block, so this clear is not sent. After a core
reset that discarded the start bundle, it removes blocks of the old frame
that reached the table since the reset.

A start bundle that finds the front unknown clears at once, so blocks of the
old frame can still follow its clear. Blocks of CUs before the start
bundle's CU that follow such a clear update the front but are not inserted,
until the first block of that CU or a later one is dispatched.

Every insert of the old frame precedes the clear and every insert of the new
frame follows it, for every clear whose start bundle is released against a
known front. After a core reset that discarded the start bundle, blocks of
the old frame can be inserted before any clear, and the start block's own
clear removes them before the first insert of the new frame.

4.4 Enable, idle and BIST
-------------------------

Clearing ``enable`` closes the probe input at once and the recon input once
every accepted bundle is released, so that a bundle held for its front can
still be released. When every accepted probe has delivered its result and
every accepted block other than a held start block has been dispatched, the
core sets ``idle``. Setting ``enable`` opens both inputs and changes neither
the front nor the record of released bundles. CU numbers therefore run on
across a disable, BIST and the next enable as they do across frames, and a
stream that starts again at another CU number needs a core reset first.

A BIST start is accepted only while the core is idle. The inputs stay closed
from the start until BIST has emptied the table, and an ``enable`` written
meanwhile is applied then. A start at any other time is refused and sets
``bist_refused``. A frame that continues after BIST has lost the entries of
its earlier CUs. A start block held at the recon input is kept through BIST
and inserted after it.

BIST runs March C- on every macro, with the elements {up w0; up r0 w1; up r1
w0; down r0 w1; down r1 w0; up r0} over all 128 words with all-0 and all-1
data, reading and writing a word in separate cycles. It takes at most 4,096
core cycles. ``bist_pass`` is set when no bank failed.

5 Pipeline and latency
======================

A probe returns its result within 20 cycles without contention. The planned
stages, from the probe's acceptance to valid at ``result_``, are listed in the
following table.

=========================================== ============================ ======
Stage                                       Where                        Cycles
=========================================== ============================ ======
Probe input register, sequencer check       Spine centre                 2
Crossbar decode and queue write             Spine centre, then segment   2
Queue read to bank input register           Spine segment, bank edge     1
Fill-state read and macro read              Bank                         2
Tag compare and forwarding                  Bank                         1
Valid-region filter and vector cost         Bank                         2
Top-four sorter                             Bank                         3
Bank result register and result slice       Bank edge, spine segment     2
Total                                                                    15
=========================================== ============================ ======

A bank accepts a probe only against free space in its result FIFO, counting
every probe in flight from its input register onwards, so back-pressure stops
probes at the bank's input and never inside the pipeline. Each bank reads one
bucket per cycle, so its load must stay at or below one probe per cycle.

Throughput is eight probes per cycle, with one insert per cycle at the same
time, when the hashes are evenly spread and the front is ahead of the probes.
Evenly spread means that every bank receives the same number of probes in
every window of four bundles. Under uniformly random hashes each bank's load
is exactly one, so no finite queue reaches eight. That rate is measured and
reported, and is not a target.

The bundles of a CU wait for the last block of the CU before it, and its own
blocks may follow only its bundles, so probes and inserts overlap only if the
bundles of the next CU can be accepted while they wait. A hold queue of six
bundles ahead of the sequencer's input register and stage holds up to eight
bundles that wait for release. It sustains both rates for CUs of four
bundles and four blocks. The overlap shrinks for larger CUs, whose bundles
the queue cannot all hold while the front waits.

6 Matching, filter and cost
===========================

A way matches when it is valid and its tag equals the probe's tag. A
candidate at position ``c``, matched by the lane at position ``l``, gives the
vector ``v = c - l`` for the whole CU.

6.1 Valid region
----------------

The filter applies the intra-block-copy block vector constraints of the AV1
specification, in the form that the reference encoder applies them, to the
CU's own block, that is the block at the CU's position plus ``v``, with the CU's width
and height. In units of 8 pixels, with the CU at (cx, cy) of size (w, h),
tile bounds x0, x1, y0, y1 (end exclusive) and ``S = 8`` (64 pixels) or
``S = 16`` (128 pixels) for the superblock, the candidate is kept when every
condition in the following table holds.

======= ===================================================================
Step    Condition
======= ===================================================================
Tile    ``cx+vx >= x0``, ``cy+vy >= y0``, ``cx+vx+w <= x1``,
        ``cy+vy+h <= y1``
Delay   ``src_sb64 < active_sb64 - 4``
Wave    ``src_row <= act_row`` and
        ``src_col < act_col - 4 + G * (act_row - src_row)``
======= ===================================================================

The terms are as follows, with integer division rounding down.

- ``act_row = cy / S`` and ``act_col = cx / 8``.
- ``src_row = (cy+vy+h-1) / S`` and ``src_col = (cx+vx+w-1) / 8``.
- ``W = (x1 - x0 - 1) / 8 + 1``, the tile width in 64-pixel columns.
- ``active_sb64 = act_row * W + act_col`` and
  ``src_sb64 = src_row * W + src_col``.
- ``G = 5`` for 64-pixel and ``G = 6`` for 128-pixel superblocks.

The delay term is the 256-pixel delay (four 64-pixel columns).

6.2 Cost and ranking
--------------------

The vector cost is the L1 distance between the candidate vector and the
bundle's predicted vector, ``|vx - px| + |vy - py|``, in units of 8 pixels
(11 bits). The result holds the four kept candidates of lowest cost, sorted
by cost and then by age, the newer entry first. A forwarded insert is newer
than every way of the macro.

7 Clocks, resets and modes
==========================

The clocks are listed in the following table.

============== ============== ========== ========== ===========================
Clock          Port           func       shift      Uncertainty (hold, setup)
============== ============== ========== ========== ===========================
``core_clk``   ``core_clk``   0.714 ns   5.0 ns     8 ps, 21 ps
``ring_clk``   ``ring_clk``   10.0 ns    5.0 ns     8 ps, 21 ps
============== ============== ========== ========== ===========================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 by case analysis, and every port is held to 2.0 ns in and
out, the same 40% of the period as the ring's 4 ns. In ``func`` the scan
inputs and outputs carry no data and are cut by exceptions with a written
reason.

Each reset is asserted and released through ``hme_reset_sync``, a two-stage
synchronizer on both edges, in each domain. Its output is the domain's
synchronous reset and gates every ready and valid output of the domain, so
that the two change at the same edge and no port accepts a transfer while the
logic behind it is in reset. An asynchronous assertion therefore never
reaches running logic or a neighbour's flip-flops. In ``test_mode`` the
synchronizer is bypassed.

In the core, ``hme_reset_fanout`` adds a third stage after the synchronizer,
in eleven copies for the gates of the output groups (recon, probe, reference
bus out and the eight result lanes) and one for the logic. Each gate's copy
stands beside its pins, since a single register reached the far pins only
through the core's reset tree and missed the output budget by 6.6 ps in flat
timing (run hme_release_2).

Each reset is also synchronized into the other domain, and the receiving side
of every crossing is held idle while either reset is asserted. A toggle
receiver takes its previous value from its synchronizer output while held, so
a reset of one side alone creates no event on the other. The minimum reset
length is 8 ring cycles (80 ns, 112 core cycles). It covers two ring cycles to
enter reset, the synchronizers into the other domain (two cycles and one of
margin) and a handshake round trip of four ring cycles.

The crossings are listed in the following table.

============================ ========== =======================================
Crossing                     Direction  Scheme
============================ ========== =======================================
Settings and enable          ring to    Request and acknowledge toggles; the
                             core       ring holds the data until acknowledged
BIST start                   ring to    Toggle synchronizer
                             core
BIST status, idle, enabled   core to    Two-stage synchronizers
                             ring
Counter snapshots            core to    Request and acknowledge with held data
                             ring
``core_rst_n``,              each into  Reset synchronizers
``ring_rst_n``               both
============================ ========== =======================================

When the ring sees the core enter reset, it abandons a transfer or snapshot
in flight and sends nothing further. When it sees the core leave reset, it
sends the settings and enable again and restarts a requested snapshot. An
acknowledge can therefore never be lost between the two resets.

8 Floorplan
===========

The die is 520.56 x 260.28 um (2:1). The eight banks stand in two rows of
four around a horizontal spine 59.94 um high. Banks 0 to 3 are placed west to
east in the north row in orientation R0, and banks 4 to 7 in the south row in
MX, so that every bank's pins face the spine. Bank ``b + 4`` sits below bank
``b``. Channels between banks are 10.8 um wide (12 um at most), and the die
margin is 6.48 um.

The sizes follow from the first synthesis of the bank (22,531 cells and
3,885 um2 at 16 ways). Eight macros take 8 x 8.36 x 33.6 = 2,247 um2. With
every flip-flop counted as its scan twin and with the taps, a core of
117.72 x 92.07 um holds them at 63% utilization, and the bank's outline is
118.8 x 93.69 um. Its width is eleven pitches of the top's M7 supply straps
(10.8 um), so that the straps land at the same place in every copy, and the
channels are one strap pitch wide. The die width is then
4 x 118.8 + 3 x 10.8 + 2 x 6.48 = 520.56 um, and its height is half of that.
The spine takes what is left, 260.28 - 2 x 93.69 - 2 x 6.48 = 59.94 um. The
margin of 6.48 um is a whole number of M5 tracks and of placement sites, so
that every bank pin lies on a top M5 track.

Inside a bank, the macros stand in four columns of two at the edge away from
the spine. Each column's pins face west into a logic strip of about 21 um
that holds the read registers, tag compare, filter and cost of that column's
four ways. The sorter, fill state, insert path and port registers lie along
the spine edge, with the pins grouped by interface around the middle of that
edge. The spine is divided into four segments, one under each bank column,
each holding the probe queues and result slices of its two banks. The hash
generator, sequencer and crossbar centre sit in the middle of the spine,
under the recon pins (north) and the probe pins (south). The ring node sits at
the west end beside the ring and test pins. The first reference-bus stage sits
at 28% of the die width and the second at 70%. The input segment is the
shortest because its capture flops are clocked about 70 ps ahead of the
mean clock arrival from which the port budget counts. The second stage
stands clear of the probe queue and result pins of bank column 2, which
need the horizontal tracks that its column of flip-flops blocks. Top-level signals cross the banks on M7 only.

The bank's port budget is 0.45 ns outside the bank, for each port, since
every bank port is registered. That leaves 0.714 - 0.45 - 0.021 = 0.243 ns
inside the bank for a pin-to-flop path.

9 Power grid and IR drop
========================

The banks route signals to M6 and the top to M7, and M8 and M9 carry power.
A bank has M1 rails, M5 straps over the cells and over each macro's M4 supply
pins, and M6 straps that are its supply pins. The top has M7 straps that land
on the banks' M6, and wide M8 and M9 straps. In the spine it repeats the
bank's rails and M5 and M6 straps, with one more M6 pair over the lowest
rows, where the drivers of the result ports stand. Bumps at 50 um pitch, alternating
VDD and VSS, over the whole outline are the top's supply sources. The bumps stand in
11 columns and 5 rows centred on the die, and the nets alternate along both
rows and columns, so that every bump has bumps of the other net on four
sides. M8 and M9 carry no signals and are drawn as dense as the rules allow:
straps 2.0 um wide (the widest) at the 1.0 um spacing of wide wires, a VDD
and a VSS strap every 6.0 um. A bump's pad, 16 um across, then covers two or
three M9 straps of its net and feeds each of them.

The top's share of the drop is set by the sideways run from the bumps
through M8 and M9, whose sheet resistance is about 0.4 ohm a square. With
bump columns of one net 100 um apart and 1.6 um straps every 10.8 um (M8)
and 20 um (M9), the drop was 5.5% (run hme_top-full2). Alternating both ways
halves the run in x, and the dense straps give each net a third of both
layers.

The bank's abstract cuts its M6 supply pins to a 2 um piece under each
landing point of the top's M7, the only places where the top connects. The
top's drop analysis then feeds each bank at its landing points, the power
sources of the bank's own analysis, so that the two shares add at the same
points. Drawn as whole straps, the pins were fed at one point a strap, at
the bank's centre, and the top read 2.4% (run top_ir_1).

The top's M7 straps cross each bank at a pitch of 10.8 um per net, with VDD
at x = 2.7 + 10.8k um and VSS at x = 8.1 + 10.8k um in the bank's own frame,
which the MX copies keep. The bank's sign-off feeds its grid at
those landing points on M6, so the drop along the bank's M6 counts in the
bank's share. The limit of 3% per rail at 1.25 times the virus power is 2.4%
at the virus power, since static drop is linear in current. The drops of the
two levels add, and the limit is shared as 0.6% in the bank and 1.8% at the
top. Each macro counts 3 mW with both ports busy, which is an estimate. The
placeholder energy tables of the macro's Liberty are left out of the power
view.

The power virus reads in every bank on every cycle with an insert every
cycle, hits the tag in all ways, so the filters and sorters switch, and
toggles the reference bus every cycle. Its standard-cell power must be at
least 1.4 times that of the sustained workload.

10 Clock tree and test
======================

The core clock enters at the south centre and runs along the spine as a trunk
with a tap at each segment. Each bank's clock pin sits at the middle of its
spine edge. The top's tree is balanced against the banks' own insertion
delay. Skew is held to 60 ps among the flip-flops of a bank and to 120 ps
across the hierarchy. The macro's only Liberty view is typical, so its 50 ps
hold applies at every corner. The macros' clock pins therefore hang on an
early branch of the bank's tree, about 50 ps ahead of the flip-flops, which
the macro input paths can afford in setup.

Every flip-flop is scanned except the synchronizer stages. A bank has two
chains, and the top has seventeen. Chains 0 to 15 each pass through one bank
chain (chain ``c`` of bank ``b`` is top chain ``2b+c``) and a segment of
top-level core flip-flops, and chain 16 holds the ``ring_clk`` flip-flops.
Clock gates are inserted by synthesis, with the test enable driven by
``scan_en`` or ``test_mode``. ASAP7 scan flip-flops have no asynchronous
reset, so the design uses synchronous resets outside the reset
synchronizers.

11 Sizes
========

The specification estimates 33,000 instances per bank and 36,000 at the top,
about 300,000 in all with 64 macros. The main contributors are listed in the
following table.

====== ========================================================================
Level  Main contributors
====== ========================================================================
Bank   512-bit read register, 16 tag comparators, forwarding, 16 valid-region
       filters and cost units, a 16-to-4 sorter, fill state, result FIFO, BIST
Top    512-bit recon register and CRC tree, 1,026 reference-bus flip-flops,
       eight probe queues with eight write ports, eight result slices, ring
       node
====== ========================================================================

At most 25% of instances are SLVT.
