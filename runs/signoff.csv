name,figure,value
orcas_epc,bench_dense_fifo_peak_words,1
orcas_epc,bench_dense_overruns,0
orcas_epc,bench_dense_pixels_per_kcycle,2000
orcas_epc,cell_area_um2,11060.9
orcas_epc,core_area_um2,27776.6
orcas_epc,die_area_um2,29265
orcas_epc,excepted_endpoints,2204
orcas_epc,exceptions,18
orcas_epc,hold_slack_ns,0.004933
orcas_epc,max_delays_ns,14
orcas_epc,period_ns,1
orcas_epc,power_mw,50.8525
orcas_epc,setup_slack_ns,0.010376
orcas_epc,synth_cells,72353
orcas_epc,timed_endpoints,46902
orcas_epc,wire_length_um,502670
