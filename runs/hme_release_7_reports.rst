.. ============================================================================
.. hme_release_7_reports.rst   Report excerpts of release run hme_release_7
.. ============================================================================

==================================================
Run hme_release_7: sign-off report excerpts
==================================================

``make reports REPORTS_RUN=hme_release_7`` read the sign-off folders of the
release clone and wrote a summary and a drop map of each level. The lines
below are copied from ``build/reports/hme_top.txt`` and ``hme_bank.txt``.
The drop maps are ``runs/hme_release_7_top_drop.png`` and
``runs/hme_release_7_bank_drop.png``.

Top, setup and hold::

   func   SS     setup           -0.0036   -0.0036     39590       1
                 result_ready[3] to u_probe_xbar.gen_bank[3].u_result_slice.gen_entry[0].u_clock_gate.u_icg/ENA
   func   FF     hold            +0.0103    0.0000     39398       0

Top, clock arrival at the registers::

   func   SS     core_clk   18661  0.4698  0.4964  0.5216  0.0518
   func   FF     core_clk   18661  0.2869  0.3062  0.3265  0.0396

Top, static drop at the virus over its steady section::

   rail   power mW  supply V  worst mV  worst %  mean mV
   VDD      647.00      0.70     14.90     2.13     5.06
   VSS      647.00      0.00     13.90     1.98     4.36
      14.91 mV  ( 354.564,  101.250)  output24343
      14.77 mV  (  90.828,  101.250)  output24599
      14.67 mV  ( 150.282,  102.330)  clkbuf_leaf_3__020066_

Bank, static drop at the virus over its steady section::

   rail   power mW  supply V  worst mV  worst %  mean mV
   VDD       63.60      0.70      2.97     0.42     0.90
   VSS       63.60      0.00      3.21     0.46     0.92

The top's worst cells sit in the spine's southern rows (y = 101 to 102 um)
at several places along the die, below the spine's first M6 strap.
