.. ============================================================================
.. hme_release_2_reports.rst   Timing, clock, drop and power of hme_release_2
.. ============================================================================

====================================================
Run hme_release_2: summaries of the sign-off folders
====================================================

1 Run
=====

``make reports REPORTS_RUN=hme_release_2`` read the sign-off folders of
both levels, copied unchanged from the release run hme_release_2, and wrote
``build/reports/hme_bank.txt``, ``build/reports/hme_top.txt`` and a drop map
of each level. The folders' ``report.json`` gives no run name. The input
hashes that it lists equal those of commit dd34476 (the top's functional
constraints, ``rtl/hme_sequencer.v``, ``tb/hme_tb.sv`` and
``designs/hme_top.json`` were compared), and its verdicts and figures are
those of record ``hme_release_2``. The summaries repeat the command's own
figures and do not judge them.

A linked copy of the bank's folder without ``ir/VSS.voltage.csv`` made the
script fail, as ``make reports-negative`` requires::

   reports: FAIL hme_bank: drop map VSS: build/reports/negative/signoff/hme_bank/ir/VSS.voltage.csv is missing or empty

2 Bank
======

The following lines are taken from ``build/reports/hme_bank.txt``
(SIGNOFF PASS)::

   mode   corner check               WNS       TNS endpoints failing
   func   SS     setup           +0.0290    0.0000     16300       0
                 u_probe.ways[15].u_way.compare_row[2]$_DFF_P_/QN to u_probe.ways[15].u_way.filter_reach[8]$_DFF_P_/D
   func   SS     hold            +0.0139    0.0000     16296       0
                 prb_bucket[1] to probe_bucket[1]$_DFF_P_/D
   func   FF     setup           +0.1426    0.0000     16300       0
   func   FF     hold            +0.0062    0.0000     16296       0
                 u_sorter.res_cand_valid[3]$_DFFE_PP_/QN to u_sorter.fifo[14].payload[127]$_DFF_P_/SI
   shift  SS     setup           +2.7754    0.0000     16298       0
   shift  FF     hold            +0.0062    0.0000     16298       0

   mode   corner clock      sinks     min    mean     max    skew
   func   SS     core_clk    7498  0.1848  0.2092  0.2230  0.0382
   func   TT     core_clk    7498  0.1341  0.1529  0.1693  0.0352
   func   FF     core_clk    7498  0.1061  0.1223  0.1398  0.0337

   rail   power mW  supply V  worst mV  worst %  mean mV
   VDD       44.90      0.70      2.43     0.35     0.51
   VSS       44.90      0.00      2.27     0.32     0.53
       2.43 mV  (  49.356,   91.530)  macro_clock_buffer_3
       2.39 mV  (  40.122,    3.510)  clkbuf_4_6_0_core_clk
       2.24 mV  (  84.640,   42.864)  u_table.macros[4].u_sram.u_macro

     sequential        10.588
     combinational      6.716
     clock              3.335
     macro             24.266
     total             44.904

The drop map of the bank, VDD above VSS, on one scale from 0 to 2.43 mV, is
shown below. The white columns are the macros, whose points are their
supply pins.

.. image:: hme_release_2_bank_drop.png
   :width: 400

3 Top
=====

The following lines are taken from ``build/reports/hme_top.txt``
(SIGNOFF OPEN, the mutant check only)::

   mode   corner check               WNS       TNS endpoints failing
   func   SS     setup           +0.0005    0.0000     39506       0
                 ref_in_data[418] to u_ref_stage1.gen_group[6].data[34]$_DFF_P_/D
   func   SS     hold            +0.0155    0.0000     39314       0
   func   FF     setup           +0.1223    0.0000     39506       0
   func   FF     hold            +0.0077    0.0000     39314       0
                 recon_y[3] to u_hash_gen.input_block[524]$_DFF_P_/D
   shift  SS     setup           +1.2109    0.0000     39486       0
   shift  FF     hold            +0.0077    0.0000     39330       0

   mode   corner clock      sinks     min    mean     max    skew
   func   SS     core_clk   18619  0.4764  0.4993  0.5266  0.0503
   func   SS     ring_clk     264  0.2557  0.2590  0.2726  0.0169
   func   TT     core_clk   18619  0.3601  0.3770  0.3976  0.0375
   func   FF     core_clk   18619  0.2921  0.3097  0.3263  0.0342

   rail   power mW  supply V  worst mV  worst %  mean mV
   VDD      446.00      0.70      9.09     1.30     3.33
   VSS      446.00      0.00      8.93     1.28     2.84
       9.09 mV  ( 367.227,  127.170)  u_ref_stage2.gen_group[3].data[24]$_DFF_P_
       8.94 mV  ( 513.702,  113.940)  output24736

     sequential        19.186
     combinational     60.757
     clock              6.815
     macro            359.200
     total            445.958

The top's clock sinks are its own registers, so the skew across the
hierarchy is not among these figures (67.3 ps in the flat check of the same
run). The macro group holds the eight banks at 44.90 mW each. The
drop map of the top, on one scale from 0 to 9.09 mV, is shown below. Only
the spine holds cells of the top, and each bank is one point.

.. image:: hme_release_2_top_drop.png
   :width: 400

4 Not covered
=============

The summaries hold the functional and shift modes at SS and FF for slack,
and at SS, TT and FF for clocks. The TT slack, the electrical checks and the
other checks of the folders are not summarized.
