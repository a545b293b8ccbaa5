name,figure,value
sf_bank,bench_evictions_per_kcycle,500
sf_bank,bench_lookups_per_kcycle,1000
sf_bank,cell_area_um2,3126.42
sf_bank,core_area_um2,17496
sf_bank,die_area_um2,18083.9
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.011346
sf_bank,period_ns,1.25
sf_bank,power_mw,16.6633
sf_bank,setup_slack_ns,0.059513
sf_bank,synth_cells,15395
sf_bank,timed_endpoints,21042
sf_bank,wire_length_um,202665
sf_top,bench_evictions_per_kcycle,500
sf_top,bench_lookups_per_kcycle,1000
sf_top,cell_area_um2,4748.02
sf_top,core_area_um2,189335
sf_top,die_area_um2,193545
sf_top,excepted_endpoints,0
sf_top,exceptions,2
sf_top,hold_slack_ns,0.002616
sf_top,period_ns,1.25
sf_top,power_mw,146.562
sf_top,setup_slack_ns,0.072064
sf_top,synth_cells,20006
sf_top,timed_endpoints,35148
sf_top,wire_length_um,953449
