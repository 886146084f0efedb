name,figure,value
hme_bank,bench_cycles,2419
hme_bank,bench_idle_latency,15
hme_bank,bench_insert_rate,1
hme_bank,bench_probe_rate,8
hme_bank,bench_random_probe_rate,6.3378
hme_bank,cell_area_um2,4915.94
hme_bank,core_area_um2,10838.5
hme_bank,die_area_um2,11130.4
hme_bank,excepted_endpoints,8
hme_bank,exceptions,8
hme_bank,hold_slack_ns,0.006236
hme_bank,max_delays_ns,0.714
hme_bank,period_ns,0.714
hme_bank,power_mw,38.3718
hme_bank,setup_slack_ns,0.028978
hme_bank,synth_cells,22695
hme_bank,timed_endpoints,32886
hme_bank,wire_length_um,209249
