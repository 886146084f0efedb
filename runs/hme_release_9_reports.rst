.. ============================================================================
.. hme_release_9_reports.rst   Report excerpts of release run hme_release_9
.. ============================================================================

==================================================
Run hme_release_9: sign-off report excerpts
==================================================

``make reports REPORTS_RUN=hme_release_9`` read the sign-off folders of the
release clone and wrote a summary and a drop map of each level. The lines
below are copied from ``build/reports/hme_top.txt`` and ``hme_bank.txt``.
The drop maps are ``runs/hme_release_9_top_drop.png`` and
``runs/hme_release_9_bank_drop.png``.

Top, setup and hold::

   func   SS     setup           +0.0034    0.0000     39590       0
                 result_ready[5] to u_probe_xbar.gen_bank[5].u_result_slice.out_select[3]$_DFF_P_/D
   func   FF     hold            +0.0103    0.0000     39398       0
                 u_probe_xbar.gen_bank[4].u_result_slice.result_beat[0]$_DFF_P_/QN to u_probe_xbar.gen_bank[4].u_queue.gen_entry[0].data[87]$_DFF_P_/SI

Top, clock arrival at the registers::

   func   SS     core_clk   18661  0.4712  0.5040  0.5654  0.0942
   func   FF     core_clk   18661  0.2869  0.3070  0.3430  0.0562

Top, static drop at the virus over its steady section::

   rail   power mW  supply V  worst mV  worst %  mean mV
   VDD      647.00      0.70     14.50     2.08     4.94
   VSS      647.00      0.00     11.80     1.68     4.15
      14.53 mV  ( 365.877,  123.930)  _061680_
      14.53 mV  ( 365.931,  123.930)  rebuffer6057
      14.41 mV  ( 366.147,  123.930)  _057816_

Bank, setup and hold::

   func   SS     setup           +0.0290    0.0000     16300       0
   func   FF     hold            +0.0062    0.0000     16296       0

Bank, static drop at the virus over its steady section::

   rail   power mW  supply V  worst mV  worst %  mean mV
   VDD       63.60      0.70      2.97     0.42     0.90
   VSS       63.60      0.00      3.21     0.46     0.92

The top's worst VDD cells are inverters and a buffer in the spine's middle
rows at x = 366 um, y = 123.9 um, where the repair at global routing moved
17 inverters in; the lowest rows, with their own M6 pair, no longer hold
the worst cells.
