name,figure,value
hme_bank,bench_cycles,1228
hme_bank,bench_idle_latency,15
hme_bank,bench_insert_rate,1
hme_bank,bench_probe_rate,8
hme_bank,bench_random_probe_rate,6.3378
hme_bank,bench_virus_from_ns,353.787
hme_bank,bench_virus_to_ns,641.529
hme_bank,cell_area_um2,4915.94
hme_bank,core_area_um2,10838.5
hme_bank,die_area_um2,11130.4
hme_bank,excepted_endpoints,8
hme_bank,exceptions,8
hme_bank,hold_slack_ns,0.006236
hme_bank,max_delays_ns,0.714
hme_bank,period_ns,0.714
hme_bank,power_mw,63.5859
hme_bank,setup_slack_ns,0.028978
hme_bank,synth_cells,22695
hme_bank,timed_endpoints,32886
hme_bank,wire_length_um,209249
hme_top,bench_cycles,1228
hme_top,bench_idle_latency,15
hme_top,bench_insert_rate,1
hme_top,bench_probe_rate,8
hme_top,bench_random_probe_rate,6.3378
hme_top,bench_virus_from_ns,353.787
hme_top,bench_virus_to_ns,641.529
hme_top,cell_area_um2,14538
hme_top,core_area_um2,29877.3
hme_top,die_area_um2,135491
hme_top,excepted_endpoints,5338
hme_top,exceptions,20
hme_top,hold_slack_ns,0.010255
hme_top,max_delays_ns,7.714
hme_top,period_ns,0.714
hme_top,power_mw,646.7
hme_top,setup_slack_ns,0.003376
hme_top,synth_cells,54572
hme_top,timed_endpoints,82267
hme_top,wire_length_um,1.32604e+06
