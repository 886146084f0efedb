.. ============================================================================
.. core_reset_cases_1.rst   Bench cases of the release after a core reset
.. ============================================================================

=========================================================
Run core_reset_cases_1: release and start after a reset
=========================================================

1 Cause
=======

Three traffic patterns at the top ports failed on the RTL of commit
0e9c5e4, and the bench's ``core_reset`` run passed them because its model of
the first bundle after a reset was as loose as the RTL.

- Stream continued. CU 1's block is held over a core reset while CU 2
  sends two bundles. The first goes at once against the unknown front, as
  specified, and loaded the front with CU 1. The second then passed at
  once and was answered before CU 1's block was offered, with no
  candidate.
- Frame change. CU 2's start bundle cleared against the unknown front and
  loaded the front with CU 1. CU 1's old-frame block followed the clear
  into the table, and CU 2's second bundle matched it at (-370,-370) with
  cost 740.
- End of stream. CU 1's start bundle was answered before a core reset, and
  its two blocks came after it with no bundle behind them. The start block
  waited for a released bundle that never came, and ``recon_ready`` stayed
  0 for the last block.

2 Fix
=====

The sequencer no longer loads the front from a bundle released with the
front unknown, so the bundles behind it wait for the first last block. A
clear sent with the front unknown marks blocks of earlier CUs that follow it
as old-frame blocks, which move the front but stay out of the table. A start
block passes while no bundle has been accepted since the reset. Where every
bundle since the reset belongs to one CU and the probe input can take no
more, the oldest held bundle goes without a front, or that CU's blocks could
never be offered. The specification (sections 4.1 and 4.3) states the rules.

The bench's model now leaves only the first bundle after a reset and the
bundles of that escape unchecked, and holds every other result to at least
14 cycles after the last block that moved its front. ``core_reset`` gained
the three cases with exact results, twelve bundles of one CU after a reset
and a disable with a bundle held behind the unknown front.

3 Results
=========

Each case was run alone in the four-state simulator, with the new bench on
the old and on the mended RTL. The results are listed in the following
table.

=========================== ============================================== ==========
Case                        Old RTL (0e9c5e4)                              Mended RTL
=========================== ============================================== ==========
Stream continued            answered in cycle 811, before CU 1's last      pass
                            block; ``valid=0000``, (-370,-370) c740
                            expected
Frame change                (-370,-370) c740 returned, none expected       pass
End of stream               ``recon_ready`` 0 for 200 cycles with block 2  pass
                            of 2 of CU 1 offered
Twelve bundles of one CU    a result 5 cycles after the front reached      pass
                            CU 1, at least 14 expected
Disable while held          a result before the front reached CU 1         pass
=========================== ============================================== ==========

The whole ``core_reset`` run on the old RTL fails in its first random
round. On the mended RTL it passes at seed 1 (12,209 cycles, 39 resets),
the twelve runs pass at seed 2, ``make bench-seeds`` passes 60 of 60, and
the sign-off command's bench check passed on the RTL in Verilator.

4 Not checked
=============

Which held bundle the escape releases, and in which cycle, is not checked
beyond the bound of eight held. A bundle released by the escape can miss a
late block of the CU before it, and the bench leaves such results
unchecked. The old-frame blocks that stay out of the table still count as
dispatched for the start block, which then sends a clear of an empty table.
