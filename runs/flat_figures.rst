.. ============================================================================
.. flat_figures.rst   Flat timing and layout figures of the routed top
.. ============================================================================

================================================
Run flat_figures: flat timing and layout figures
================================================

1 Run
=====

The final netlists of both levels were timed as one design, with the top's
extracted wires and the bank's read onto each of the eight copies by path.
Each mode (``func``, ``shift``) was timed at SS and at FF in a session of its
own, so that the corners' clock latencies never mix. The layout figures that
sign-off does not measure were read from the DEFs of the same builds.

The inputs came from commit f0afa9f with the working tree's RTL and flow
changes, and are listed in the following table with the first digits of
their SHA-256 and the time at which the flow wrote them (UTC).

=================================== ============= ===========================
File                                SHA-256       Written
=================================== ============= ===========================
``hme_top/final/hme_top.v``         ea91b4d075f6  15:44, route-top
``hme_top/6_2_final.spef``          78e486f0391f  15:45, route-top
``hme_top/final/hme_top.def``       not recorded  15:44, route-top
``hme_bank/final/hme_bank.v``       0e93a1120432  15:39, route-bank
``hme_bank/6_2_final.spef``         a38c5bad2033  15:39, route-bank
``hme_bank/3_3_dplace.def``         not recorded  15:39, place-bank
``hme_bank/views/hme_bank_ss.spef`` ea93ea905a7a  11:41, views-bank
=================================== ============= ===========================

The bank's hand-off parasitics (``views/hme_bank_ss.spef`` and ``_ff``) were
written from an earlier bank layout, and the check of each SPEF against its
netlist refused them: 740 of their 28,998 nets are not in the current bank
netlist, and 1,507 of its 29,765 connected nets are not in them. The flat
sessions therefore read the parasitics that the bank's final stage writes
beside its netlist (``BANK_SPEF_SLOW`` and ``BANK_SPEF_FAST`` both set to
``hme_bank/6_2_final.spef``). Both come from the one set of extraction
rules that the kit has, so one file serves both corners.

``make flat-top`` took 87 s on 4 threads for the four sessions and the
checks. Each session took 15 to 20 s, and the SPEF check 3 s for the bank
and 7 s for the top. ``make figures`` took 3 s.

2 Flat timing
=============

The figures of the four sessions are listed in the following table, in ps.
Register paths start and end at flip-flops, clock gates or macros. Skew is
the spread of the mean of early and late arrival over the ``core_clk``
flip-flops, and the derated spread takes the latest late against the
earliest early arrival.

====== ====== ====== ===== ========= ========== ====== ======== ========= =========
Mode   Corner WNS    Hold  Reg. WNS  Reg. hold  Skew   Derated  Top skew  Bank skew
====== ====== ====== ===== ========= ========== ====== ======== ========= =========
func   SS     +4.4   +18.2 +24.0     +18.2      67.4   134.0    60.1      38.0
func   FF     +128.7 +4.8  +287.4    +4.8       45.2   84.9     38.2      32.9
shift  SS     +685.9 +18.2 +4,046.0  +18.2      67.4   134.0    60.1      38.0
shift  FF     +834.0 +4.8  +4,531.8  +4.8       45.2   84.9     38.2      32.9
====== ====== ====== ===== ========= ========== ====== ======== ========= =========

TNS is 0 for setup and hold in every session, and every limit was met::

   PASS  skew func SS           67.4 ps over 76640 core_clk flops (at most 120)
   PASS  bank skew func SS      38.0 ps in u_bank4 (at most 60)
   16 passed, 0 failed

The eight copies of the bank share one netlist and one SPEF, so each reads
the same skew as the bank's own final report (38.0 ps at SS, 32.9 ps at FF).
At SS the bank flip-flops have a mean arrival of 460.3 ps against 468.8 ps
for the top's, and the earliest bank flip-flop (430.8 ps) and the latest top
flip-flop (498.3 ps) set the skew across the hierarchy. The limits are held
to the mean spread, as in the levels' own clock reports. Read as the
derated spread, the skew at SS (134.0 ps) would be over 120 ps.

The flat figures are compared with the top flow's final report, which takes
each bank as its Liberty view, in the following table.

=============================== ================= =================
Figure                          Top flow          Flat
=============================== ================= =================
Setup WNS at SS (func)          +15.2 ps          +4.4 ps
Hold WNS at FF (func)           +7.8 ps           +4.8 ps
Skew across both levels, SS     61.0 ps           67.4 ps
Skew across both levels, FF     41.9 ps           45.2 ps
=============================== ================= =================

The worst hold path at FF crosses the hierarchy, from the bank's result
register ``u_bank4/u_sorter.res_cost[28]`` to
``u_probe_xbar.gen_bank[4].u_result_slice.gen_entry[0].data[28]``, and reads
3.0 ps less than the top flow does with the bank's timing model. The worst
setup path at SS starts at ``ref_in_data[139]``. Its input budget counts
from the mean arrival of every register of both levels in the flat design,
so port figures here differ from those of the top's sign-off, which judges
the ports. The worst register path at SS runs from
``u_sequencer.stage_bank_count[23]`` to ``u_probe_xbar.decode_write[43]``
(+24.0 ps).

3 Layout figures
================

The figures read from the final DEFs (the bank's utilization from its
placed DEF) are listed in the following table. Bank instances are counted
eight times.

=========================== ========== ========================== ================
Figure                      Level      Measured                   Limit
=========================== ========== ========================== ================
SLVT share of cells         hme_bank   8.3% of 27,809             at most 25%
SLVT share of cells         hme_top    15.8% of 78,036            at most 25%
SLVT share of cells         all        10.3% of 300,508           at most 25%
Utilization, placed         hme_bank   64.0% of 117.72 x 92.07 um 63% +/- 3
Channel widths              hme_top    10.80 um (all six)         at most 12 um
Cells and macros            all        300,572                    300,000 +/- 10%
Macros                      all        64                         64
Tap cells                   all        21,676                     counted apart
Fill and decap cells        all        385,411                    counted apart
=========================== ========== ========================== ================

Every figure passed. The cell counts and SLVT shares equal those of the
flow's own final reports of both levels.

4 Checks on bad inputs
======================

Each check was run once on a bad input, by ``make flat-negative`` and
``make figures-negative``, and failed as it must. The cases are listed in
the following table.

======================================= ==================================================
Bad input                               Result
======================================= ==================================================
Bank SPEF with one net renamed          SPEF check failed (29,764 of 29,765 nets found)
Bank SPEF without one net               Flat session stopped, 8 loaded drivers without
                                        parasitics (one in each copy)
Session summary with 130 ps of skew     Summary failed the 120 ps limit
Top DEF with ``u_bank1`` 9.2 um east    Figures failed on a 20.00 um channel
Top DEF cut off after 5 MB              Figures failed, no COMPONENTS section
Bank views' SPEF (the default pairing)  SPEF check failed, as described in section 1
======================================= ==================================================

The refactored clock arrival figures were checked by running the final
stage of both levels with the old and the new report procedures on copies
of the same fill databases. The clock reports came out identical.

5 Not run
=========

The bank's hand-off views were not written again, so the default
``make flat-top`` still stops at the SPEF check until ``views-bank`` runs.
The top's GDS holds the bank of the earlier layout, whose views it was
built with. Flat timing at TT, with the bank's views in place of its
netlist, and with signal integrity was not run. The port figures of the
flat sessions were not compared with a top sign-off run on these builds.
