.. ============================================================================
.. hme_release_6_reports.rst   Excerpts of the release run's sign-off reports
.. ============================================================================

====================================================
Run hme_release_6: excerpts of the sign-off reports
====================================================

``make reports REPORTS_RUN=hme_release_6`` summarized the sign-off folders
of both levels in the clone of the release run. The full reports stay in
``build/reports/``, and the drop maps are ``runs/hme_release_6_bank_drop.png``
and ``runs/hme_release_6_top_drop.png``.

1 Top
=====

The top's setup and hold, clock arrivals, drop and power were::

   mode   corner check               WNS       TNS endpoints failing
   func   SS     setup           +0.0085    0.0000     39530       0
                 result_ready[5] to u_probe_xbar.gen_bank[5].u_result_slice.u_out_clock_gate.u_icg/ENA
   func   SS     output setup    +0.0630    0.0000      1685       0
                 u_ref_stage2.gen_group[0].data[46]$_DFF_P_/QN to ref_out_data[46]
   func   SS     hold            +0.0178    0.0000     39338       0
                 ref_in_data[133] to u_ref_stage1.gen_group[2].data[5]$_DFF_P_/D
   func   SS     output hold     +0.1026    0.0000      1685       0
                 u_probe_xbar.gen_bank[7].u_result_slice.result_beat[61]$_DFF_P_/QN to result_mv_y[297]

   mode   corner clock      sinks     min    mean     max    skew
   func   SS     core_clk   18631  0.4902  0.5093  0.5236  0.0334
   func   SS     ring_clk     264  0.2333  0.2377  0.2512  0.0180
   func   TT     core_clk   18631  0.3678  0.3843  0.3962  0.0284

   rail   power mW  supply V  worst mV  worst %  mean mV
   VDD      448.00      0.70      9.76     1.39     3.38
   VSS      448.00      0.00      8.34     1.19     2.88

     sequential        19.248
     combinational     62.186
     clock              7.136
     macro            359.200
     pad                0.000
     total            447.770

2 Bank
======

The bank's setup and hold, clock arrivals, drop and power were::

   mode   corner check               WNS       TNS endpoints failing
   func   SS     setup           +0.0290    0.0000     16300       0
                 u_probe.ways[15].u_way.compare_row[2]$_DFF_P_/QN to u_probe.ways[15].u_way.filter_reach[8]$_DFF_P_/D
   func   SS     output setup    +0.0519    0.0000       143       0
                 u_sorter.res_mv_y[29]$_DFF_P_/QN to res_mv_y[29]
   func   SS     hold            +0.0139    0.0000     16296       0
                 prb_bucket[1] to probe_bucket[1]$_DFF_P_/D
   func   SS     output hold     +0.1014    0.0000       143       0
                 u_sorter.res_mv_x[16]$_DFF_P_/QN to res_mv_x[16]

   mode   corner clock      sinks     min    mean     max    skew
   func   SS     core_clk    7498  0.1848  0.2092  0.2230  0.0382
   func   TT     core_clk    7498  0.1341  0.1529  0.1693  0.0352
   func   FF     core_clk    7498  0.1061  0.1223  0.1398  0.0337

   rail   power mW  supply V  worst mV  worst %  mean mV
   VDD       44.90      0.70      2.43     0.35     0.51
   VSS       44.90      0.00      2.27     0.32     0.53

     sequential        10.588
     combinational      6.716
     clock              3.335
     macro             24.266
     pad                0.000
     total             44.905
