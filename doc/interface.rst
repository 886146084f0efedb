.. ============================================================================
.. interface.rst   Ports, registers and ordering rules of the engine
.. ============================================================================

==================================
Hash Match Engine: Interface
==================================

1 Conventions
=============

Every top-level link except the reference bus is a valid/ready link on
``core_clk`` or ``ring_clk``. A transfer takes place at a rising edge of the
link's clock at which both valid and ready are 1. The sender holds valid and
the payload stable until the transfer. Ready may fall without a transfer.
Positions, sizes and vectors are given in units of 8 pixels. Vectors and
signed fields are two's complement. Lane ``l`` of a packed lane field occupies
bits ``[l*W +: W]``, where ``W`` is the field width in the tables.

``WAYS`` (16 by default, 8 accepted) sets the check tag width
``TAG_BITS = min(22, 512/WAYS - 18)``, so 14 bits at 16 ways and 22 bits at 8.

2 Top-level ports
=================

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

================ ===== ===== ==================================================
Port             Dir   Width Function
================ ===== ===== ==================================================
``core_clk``     in    1     Core clock, 1.4 GHz
``core_rst_n``   in    1     Core reset, active low, asynchronous
``ring_clk``     in    1     CSR ring clock, 100 MHz, asynchronous to the core
``ring_rst_n``   in    1     Ring reset, active low, asynchronous
``scan_en``      in    1     Scan shift enable
``test_mode``    in    1     Test mode: clock gates open, reset synchronizers
                             bypassed
``scan_in``      in    17    Scan chain inputs; chain 16 is on ``ring_clk``
``scan_out``     out   17    Scan chain outputs
================ ===== ===== ==================================================

In functional mode ``scan_en`` and ``test_mode`` must be 0. The RTL ties
``scan_out`` to 0, but once the chains are stitched each output follows the
last flop of its chain, so it is unknown after reset and toggles in
functional mode. It must be ignored outside scan shift.

2.2 Reconstructed blocks
------------------------

One reconstructed 8x8 luma block of 8-bit pixels is offered per cycle on the
``recon_`` link, listed in the following table.

================== ===== ===== ================================================
Port               Dir   Width Function
================== ===== ===== ================================================
``recon_valid``    in    1     Block offered
``recon_ready``    out   1     Block accepted at this edge if valid
``recon_data``     in    512   Pixel (row r, column c) in bits
                               ``[8*(8*r+c) +: 8]``
``recon_x``        in    9     Block column
``recon_y``        in    9     Block row
``recon_cu``       in    8     CU number, modulo 256
``recon_last``     in    1     Last block of its CU
``recon_start``    in    1     First block of a frame or tile
================== ===== ===== ================================================

Blocks arrive in CU order. Every CU has exactly one block with
``recon_last`` set, and it is the CU's last block. The blocks of a CU must be
offered only after every bundle of that CU has been accepted. A CU is in
flight from the acceptance of the first bundle of its own or of any later CU
to the acceptance of its last block, so CUs without bundles count, and at
most 127 CUs may be in flight.

2.3 Probe bundles
-----------------

Mode decision offers one bundle of up to eight probes per cycle on the
``probe_`` link, listed in the following table. All lanes of a bundle belong
to one CU.

===================== ===== ===== =============================================
Port                  Dir   Width Function
===================== ===== ===== =============================================
``probe_valid``       in    1     Bundle offered
``probe_ready``       out   1     Bundle accepted at this edge if valid
``probe_lane_valid``  in    8     Lane carries a probe
``probe_hash``        in    256   Source block hash, 32 bits a lane
``probe_x``           in    72    Source block column, 9 bits a lane
``probe_y``           in    72    Source block row, 9 bits a lane
``probe_cu``          in    8     CU number, modulo 256
``probe_cu_x``        in    9     CU column
``probe_cu_y``        in    9     CU row
``probe_cu_w``        in    4     CU width, 1 to 8
``probe_cu_h``        in    4     CU height, 1 to 8
``probe_pred_x``      in    10    Predicted vector, column, signed
``probe_pred_y``      in    10    Predicted vector, row, signed
``probe_start``       in    1     First bundle of a frame or tile. It
                                  belongs to the CU of the block with
                                  ``recon_start``, and that CU offers it,
                                  with no valid lane if it has no probe.
``probe_tag``         in    8     Returned with every result of the bundle
===================== ===== ===== =============================================

A bundle may have no valid lane. It is accepted and returns no result, and
with ``probe_start`` set it takes part in the frame barrier.

The engine holds up to eight accepted bundles that have not yet been
released to the banks (section 4.1). While the engine is enabled, no BIST
runs and the core is out of reset, ``probe_ready`` is 0 exactly while eight
are held. Mode
decision can therefore offer the bundles of the next CUs while the blocks of
the current CU are inserted.

2.4 Result lanes
----------------

Each bank returns its results on its own lane ``b`` (bank ``b``), with its own
valid and ready. The lane fields are listed in the following table.

======================= ===== ===== ===========================================
Port                    Dir   Width Function
======================= ===== ===== ===========================================
``result_valid``        out   8     Lane ``b`` holds a result
``result_ready``        in    8     Lane ``b`` result taken at this edge
``result_tag``          out   64    ``probe_tag`` of the bundle, 8 bits a lane
``result_lane``         out   24    Probe lane within the bundle, 3 bits a lane
``result_cand_valid``   out   32    Candidate ``k`` of lane ``b`` at bit
                                    ``4*b+k``
``result_mv_x``         out   320   Candidate vector column, 10 bits, at
                                    ``[10*(4*b+k) +: 10]``
``result_mv_y``         out   320   Candidate vector row, 10 bits, likewise
``result_cost``         out   352   Candidate cost, 11 bits, at
                                    ``[11*(4*b+k) +: 11]``
======================= ===== ===== ===========================================

Candidates are sorted, best first (``k = 0``). Valid candidates are packed
from ``k = 0``, so ``result_cand_valid`` of a lane is 0000, 0001, 0011, 0111
or 1111. Fields of invalid candidates are 0.

2.5 Reference bus
-----------------

The neighbour's reference bus passes through on the ports in the following
table. It has no ready.

================== ===== ===== ================================================
Port               Dir   Width Function
================== ===== ===== ================================================
``ref_in_valid``   in    1     Beat valid
``ref_in_data``    in    512   Beat data
``ref_out_valid``  out   1     ``ref_in_valid`` two core cycles earlier
``ref_out_data``   out   512   ``ref_in_data`` two core cycles earlier
================== ===== ===== ================================================

``ref_out_valid`` is 0 while the core is in reset. ``ref_out_data`` is
undefined while ``ref_out_valid`` is 0. A beat offered while the core is in
reset is dropped, so ``ref_out_valid`` is 0 in the first two cycles after the
reset ends.

2.6 CSR ring
------------

The node sits on a daisy-chained ring on ``ring_clk``, with the ports in the
following table.

=================== ===== ===== ===============================================
Port                Dir   Width Function
=================== ===== ===== ===============================================
``ring_in_valid``   in    1     Packet from the previous node
``ring_in_ready``   out   1     Packet taken at this edge
``ring_in_data``    in    48    Packet
``ring_out_valid``  out   1     Packet to the next node
``ring_out_ready``  in    1     Next node takes the packet at this edge
``ring_out_data``   out   48    Packet
=================== ===== ===== ===============================================

A packet has the fields in the following table.

========= ======= =============================================================
Bits      Field   Meaning
========= ======= =============================================================
47        resp    0 for a request, 1 for a response
46:45     status  Response status: 0 done, 1 refused, 2 bad address
44        write   1 for a write, 0 for a read
43:40     hops    Nodes still to pass before the target
39:32     addr    Register address
31:0      data    Write data, or read data in a response
========= ======= =============================================================

A request with ``hops`` of 0 is executed by this node and leaves as a
response with the same ``write``, ``hops`` and ``addr`` fields. A read
response carries the register value, and a write response carries the write
data. A request with ``hops`` above 0 leaves with ``hops`` less one. A
response leaves unchanged. Packets leave in the order that they arrive.

3 Registers
===========

The node's registers are listed in the following table. Addresses not listed
answer with status 2 and data 0. A write to a read-only register answers with
status 2 and changes nothing. Bits outside the listed fields read as 0 and
are ignored on write.

====== =============== ==== ===================================================
Addr   Name            Type Fields
====== =============== ==== ===================================================
0x00   ``ID``          RO   0x484D4501
0x01   ``CTRL``        RW   [0] ``enable``, reset 0
0x02   ``TILE_X``      RW   [9:0] ``x0``, [25:16] ``x1``; reset x0 = 0,
                            x1 = 512
0x03   ``TILE_Y``      RW   [9:0] ``y0``, [25:16] ``y1``; reset y0 = 0,
                            y1 = 512
0x04   ``SB``          RW   [0] ``sb128``: 1 for 128x128 superblocks; reset 0
0x05   ``STATUS``      RO   See below
0x06   ``BIST``        WO   [0] 1 starts SRAM BIST; reads 0
0x07   ``SNAP``        WO   [0] 1 takes a counter snapshot; reads 0
0x08   ``PROBES``      RO   Probe lanes accepted, from the last snapshot
0x09   ``INSERTS``     RO   Recon blocks accepted, from the last snapshot
0x0A   ``RESULTS``     RO   Results delivered, from the last snapshot
====== =============== ==== ===================================================

The fields of ``STATUS`` are listed in the following table.

==== ================== =======================================================
Bit  Field              Meaning
==== ================== =======================================================
0    ``idle``           Engine disabled, BIST not running and nothing in flight
1    ``enabled``        Enable as applied in the core
2    ``bist_running``   BIST in progress
3    ``bist_done``      Last accepted BIST start has finished
4    ``bist_pass``      That BIST found no fault (valid with ``bist_done``)
5    ``bist_refused``   Last BIST start was refused
6    ``transfer_busy``  A settings or enable transfer awaits its acknowledge
7    ``core_in_reset``  The core is in reset, as seen from the ring
8    ``snap_busy``      A snapshot awaits its acknowledge
==== ================== =======================================================

Bits 0 to 5 are synchronized from the core and lag it by up to three ring
cycles. The counters count from 0 after a core reset and wrap at 2^32. A
snapshot copies the three counters at one core edge S. ``PROBES`` and
``RESULTS`` then hold the transfers at their ports up to edge S-3, and
``INSERTS`` those up to edge S-2.

3.1 Settings and enable transfer
--------------------------------

A write to ``CTRL``, ``TILE_X``, ``TILE_Y`` or ``SB`` updates the ring's copy
and starts one transfer of all four to the core. While a transfer is in
flight (``transfer_busy``) a further write to any of these four is refused
with status 1 and changes nothing. The core applies ``enable`` as soon as the
transfer arrives. It holds the valid-region settings in a shadow, which it
applies at the next frame barrier, or after a core reset at the first bundle
released or the first block with ``recon_last`` dispatched, whichever comes
first (section 4.2). A write while ``core_in_reset`` is 1 is answered with
status 0 and updates only the ring's copy, which is sent when the core
leaves reset.

A BIST start or a snapshot while ``core_in_reset`` is 1, or a snapshot while
``snap_busy`` is 1, is refused with status 1.

4 Ordering and conflicts
========================

Where two requests meet on one resource, the outcome is given in the
following table.

============================== =================================================
Requests                       Outcome
============================== =================================================
Insert and probe on one bucket A probe sees every insert that reached its bank
                               at least one cycle earlier, with its eviction.
                               At the top ports, see section 4.1.
Lanes of one bundle on one     Queued and answered in lane order on that
bank                           bank's result lane.
Results of different banks     Order across lanes is free.
Insert and the frame clear     Every insert of the old frame is dispatched
                               before the clear, every insert of the new frame
                               after it. After a core reset, see section 4.2.
BIST start against traffic     Refused (``bist_refused``) unless the engine is
                               disabled and idle. Results are unchanged.
Enable written during BIST     Stored, and applied when BIST has ended.
Settings write against the     Applied at the first frame barrier after the
frame barrier                  transfer reaches the core. A write that is
                               refused changes nothing.
Core reset against a transfer  See section 5.
============================== =================================================

4.1 Visibility at the top ports
-------------------------------

A bundle of CU ``k`` is released to the banks once the reconstruction front
(the newest CU whose last block has been dispatched) has reached ``k-1``,
counted modulo 256 with at most 127 CUs in flight. Each probe therefore sees
a prefix of its bank's insert stream that holds at least every insert of CUs
before ``k``, and may hold later ones. A result may differ between these two
bounds only where a later insert evicted an entry. Positions inserted by CU
``k`` or later are always rejected by the valid-region filter.

4.2 Frame change
----------------

CU numbers run on across frames. The first bundle of a frame carries
``probe_start`` and its CU number ``k``. The engine then waits until the
front has reached ``k-1`` and every result of earlier bundles has been
delivered, dispatches the clear to all banks, applies the settings shadow,
loads the front with ``k-1`` and releases the bundle. A recon block with
``recon_start`` of CU ``k`` (the start block) is held at the recon input until
a bundle of CU ``k`` or later has been released since the last core reset, or
until the bundle that waits for release is later than the start bundle of CU
``k``. It is not held while no bundle has been accepted since the last core
reset, since its start bundle was then accepted before the reset. When the
start block may pass and any block has been dispatched since the last clear
or core reset, a clear is dispatched ahead of the start block. In normal
operation the start bundle's clear comes between, so no such clear is sent.

After a core reset the front is unknown. It becomes known at the first block
with ``recon_last`` dispatched after the reset. The settings shadow is
applied at the first bundle released after the reset, or at that block if
it comes first. The first CU after the reset is the CU of the first bundle
accepted since the reset. A bundle of the first CU that finds the front
unknown is released without waiting for any block (after the clear, if it
carries the start flag) and leaves the front unknown. When the first CU
starts a frame against the unknown front, the later bundles of that CU wait
for no block until its own last block. A bundle of a later CU waits until
the front is known and has reached its CU number less one, so it sees every
insert made since the reset of the CUs before its own. No bundle after a
core reset waits for a block of its own CU or of a later one, so mode
decision may hold a CU's blocks until that CU's results have come. Once the
front is known, the front test applies to every other bundle, and only a
start bundle loads the front.

When no start bundle has been accepted since the reset, the bundles of the
first CU released with the front unknown have no visibility guarantee
towards the CU before them: they may miss its inserts that are accepted
after the reset. When the reset discarded the start bundle of a frame,
blocks of the old frame can be inserted after the reset, and every bundle
of that frame released ahead of its start block may match them, until the
start block's own clear removes them before the first insert of the new
frame. Blocks of CUs before the start bundle's CU that follow a clear sent
with the front unknown update the front but are not inserted, until the
first block of that CU or a later one, so the bundles of a first CU that
starts a frame keep the full guarantee. Every other bundle follows section
4.1, and until the next frame start it sees only inserts made since the
reset. The order of inserts and clear in section 4 holds for every clear
whose start bundle is released against a known front.

4.3 Enable and idle
-------------------

Clearing ``enable`` closes the probe input at once. The recon input stays open
until every accepted bundle has been released, and then closes. Every accepted
probe returns its result and every accepted block reaches the macros. The
``idle`` status is then set. A recon block with ``recon_start`` that is held at
the recon input does not prevent ``idle``. It is inserted after the next frame
clear. Setting ``enable`` opens both inputs unless BIST is running, and
changes neither the front nor the record of released bundles. CU numbers run
on across a disable, BIST and the next enable, so a stream that starts again
at another CU number needs a core reset first.

A BIST start is accepted only while ``idle`` is 1 in the core, and otherwise
refused. BIST runs March C- on all 64 macros, takes at most 4,096 core cycles
and ends by emptying the table.

5 Resets
========

Each reset is synchronized, on both edges, in each domain by a two-stage
synchronizer, and the core adds a third stage. The core is in reset from the
third rising edge of ``core_clk`` after ``core_rst_n`` falls, until the third
rising edge after it rises. The ring is in reset from the second rising edge
of ``ring_clk`` after ``ring_rst_n`` falls, until the second rising edge after
it rises.
While a domain is in reset, every ready output of that domain is 0 and no
transfer takes place. A transfer that completed before the domain entered
reset is discarded by the reset. The minimum reset length is 80 ns (8 ring
cycles, 112 core cycles).

A core reset alone empties the table, clears every queue, pipeline and
counter and the bits ``bist_done``, ``bist_pass`` and ``bist_refused``,
forgets the bundles released and sets the front unknown. The ring
keeps its registers. The ring node abandons a transfer or snapshot in flight,
and when the core leaves reset it sends the settings and enable again and
restarts a requested snapshot.

A ring reset alone clears the ring node's registers and its side of every
crossing. The core keeps its settings, enable and table, and sees no BIST
start, transfer or snapshot request from the ring reset.

6 Bank ports
============

The bank ``hme_bank`` has the ports in the following table. Every input is
captured by a flip-flop at the bank edge and every output leaves from one.

====================== ===== ========= ========================================
Port                   Dir   Width     Function
====================== ===== ========= ========================================
``core_clk``           in    1         Core clock
``core_rst_n``         in    1         Synchronized core reset, active low,
                                         held low for at least 112 core cycles
``ins_valid``          in    1         Insert for this bank
``ins_clear``          in    1         Frame clear, in place of an insert,
                                         with ``ins_valid`` at 0
``ins_bucket``         in    7         Bucket, hash bits 9:3
``ins_tag``            in    TAG_BITS  Check tag, hash bits above 9
``ins_x``, ``ins_y``   in    9 each    Block position
``prb_valid``          in    1         Probe beat
``prb_ready``          out   1         Probe credit (section 6.1)
``prb_bucket``         in    7         Bucket
``prb_tag``            in    TAG_BITS  Check tag
``prb_x``, ``prb_y``   in    9 each    Probe lane position
``prb_cu_x``,          in    9 each    CU position
``prb_cu_y``
``prb_cu_w``,          in    4 each    CU size
``prb_cu_h``
``prb_pred_x``,        in    10 each   Predicted vector
``prb_pred_y``
``prb_id``             in    8         Bundle tag
``prb_lane``           in    3         Probe lane in the bundle
``res_valid``          out   1         Result beat
``res_ready``          in    1         Result credit (section 6.1)
``res_id``             out   8         Bundle tag
``res_lane``           out   3         Probe lane
``res_cand_valid``     out   4         As ``result_cand_valid``
``res_mv_x``,          out   40 each   As ``result_mv_x`` and ``result_mv_y``
``res_mv_y``
``res_cost``           out   44        As ``result_cost``
``cfg_tile_x0``,       in    10 each   Tile bounds, static between barriers
``cfg_tile_x1``,
``cfg_tile_y0``,
``cfg_tile_y1``
``cfg_sb128``          in    1         128x128 superblocks
``bist_start``         in    1         One-cycle pulse: run March C-
``bist_done``          out   1         BIST finished, until the next start
``bist_fail``          out   1         A macro failed (valid with done)
``scan_en``            in    1         Scan shift enable
``test_mode``          in    1         Test mode
``scan_in``            in    2         Scan chain inputs
``scan_out``           out   2         Scan chain outputs
====================== ===== ========= ========================================

BIST in the bank takes exactly 1,539 core cycles, from the rising edge that
captures ``bist_start`` to the rising edge that sets ``bist_done``.

6.1 Bank link timing
--------------------

The ``prb_`` and ``res_`` links use ready with a latency of two cycles. A
sender may set valid in cycle ``t`` only if the receiver's ready was 1 in
cycle ``t-2``, and the receiver takes every beat with valid set. The bank
drives ``prb_ready`` high only while its result FIFO has room for every probe
that is in flight in the bank or can still arrive. ``ins_`` has no ready: the
bank takes an insert or clear in every cycle.

The bank's own visibility rule is exact. A probe that reaches the bank's
input register at edge ``t`` sees every insert that reached it at edge ``t-1``
or earlier, and none from edge ``t`` or later. A clear that reaches the bank
at edge ``c`` empties every bucket for probes from edge ``c+1``.
