.. ============================================================================
.. hme_release_8_reports.rst   Report excerpts of release run hme_release_8
.. ============================================================================

==================================================
Run hme_release_8: sign-off report excerpts
==================================================

``make reports REPORTS_RUN=hme_release_8`` read the sign-off folders of the
release clone and wrote a summary and a drop map of each level. The lines
below are copied from ``build/reports/hme_top.txt`` and ``hme_bank.txt``.
The drop maps are ``runs/hme_release_8_top_drop.png`` and
``runs/hme_release_8_bank_drop.png``.

Top, setup and hold::

   func   SS     setup           +0.0115    0.0000     39590       0
                 result_ready[6] to u_probe_xbar.gen_bank[6].u_result_slice.out_select[1]$_DFF_P_/D
   func   FF     hold            +0.0113    0.0000     39398       0
                 u_probe_xbar.gen_bank[5].u_result_slice.result_beat[130]$_DFF_P_/QN to u_probe_xbar.gen_bank[5].u_result_slice.result_beat[85]$_DFF_P_/SI

Top, clock arrival at the registers::

   func   SS     core_clk   18661  0.4730  0.5030  0.5671  0.0941
   func   FF     core_clk   18661  0.2873  0.3063  0.3426  0.0553

Top, static drop at the virus over its steady section::

   rail   power mW  supply V  worst mV  worst %  mean mV
   VDD      650.00      0.70     17.20     2.45     5.15
   VSS      650.00      0.00     16.30     2.33     4.41
      17.17 mV  ( 360.558,  101.250)  rebuffer32056
      17.14 mV  ( 360.180,  101.250)  rebuffer32059
      17.13 mV  ( 360.936,  101.250)  rebuffer32057

Bank, setup and hold::

   func   SS     setup           +0.0290    0.0000     16300       0
   func   FF     hold            +0.0062    0.0000     16296       0

Bank, static drop at the virus over its steady section::

   rail   power mW  supply V  worst mV  worst %  mean mV
   VDD       63.60      0.70      2.97     0.42     0.90
   VSS       63.60      0.00      3.21     0.46     0.92

The top's worst cells are BUFx6f output buffers of lane 6's result ports
(``rebuffer32056`` drives ``result_mv_x[240]``) in the spine's lowest row,
below bank column 2.
