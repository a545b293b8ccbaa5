name,figure,value
sf_bank,bench_evictions_per_kcycle,500
sf_bank,bench_lookups_per_kcycle,1000
sf_bank,cell_area_um2,3226.42
sf_bank,core_area_um2,17496
sf_bank,die_area_um2,18083.9
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.012387
sf_bank,period_ns,1.25
sf_bank,power_mw,16.7583
sf_bank,setup_slack_ns,0.064296
sf_bank,synth_cells,15395
sf_bank,timed_endpoints,21144
sf_bank,wire_length_um,193152
sf_bank_1ghz,bench_evictions_per_kcycle,500
sf_bank_1ghz,bench_lookups_per_kcycle,1000
sf_bank_1ghz,cell_area_um2,3199.19
sf_bank_1ghz,core_area_um2,17496
sf_bank_1ghz,die_area_um2,18083.9
sf_bank_1ghz,excepted_endpoints,0
sf_bank_1ghz,exceptions,2
sf_bank_1ghz,hold_slack_ns,0.008282
sf_bank_1ghz,period_ns,1
sf_bank_1ghz,power_mw,20.6058
sf_bank_1ghz,setup_slack_ns,0.052351
sf_bank_1ghz,synth_cells,15697
sf_bank_1ghz,timed_endpoints,21226
sf_bank_1ghz,wire_length_um,194788
sf_bank_eco1,bench_evictions_per_kcycle,500
sf_bank_eco1,bench_lookups_per_kcycle,1000
sf_bank_eco1,cell_area_um2,3226.42
sf_bank_eco1,core_area_um2,17496
sf_bank_eco1,die_area_um2,18083.9
sf_bank_eco1,excepted_endpoints,0
sf_bank_eco1,exceptions,2
sf_bank_eco1,hold_slack_ns,0.012323
sf_bank_eco1,period_ns,1.25
sf_bank_eco1,power_mw,16.7377
sf_bank_eco1,setup_slack_ns,0.059432
sf_bank_eco1,synth_cells,15468
sf_bank_eco1,timed_endpoints,21170
sf_bank_eco1,wire_length_um,196886
sf_bank_wide,bench_evictions_per_kcycle,500
sf_bank_wide,bench_lookups_per_kcycle,1000
sf_bank_wide,cell_area_um2,3078.92
sf_bank_wide,core_area_um2,17336.2
sf_bank_wide,die_area_um2,17950.9
sf_bank_wide,excepted_endpoints,0
sf_bank_wide,exceptions,2
sf_bank_wide,hold_slack_ns,0.007799
sf_bank_wide,period_ns,1.25
sf_bank_wide,power_mw,18.3454
sf_bank_wide,setup_slack_ns,0.07074
sf_bank_wide,synth_cells,14901
sf_bank_wide,timed_endpoints,20852
sf_bank_wide,wire_length_um,176884
sf_top,bench_evictions_per_kcycle,500
sf_top,bench_lookups_per_kcycle,1000
sf_top,cell_area_um2,4827.18
sf_top,core_area_um2,189335
sf_top,die_area_um2,193545
sf_top,excepted_endpoints,0
sf_top,exceptions,2
sf_top,hold_slack_ns,0.001855
sf_top,period_ns,1.25
sf_top,power_mw,147.436
sf_top,setup_slack_ns,0.085126
sf_top,synth_cells,20006
sf_top,timed_endpoints,35316
sf_top,wire_length_um,958002
sf_top_1ghz,bench_evictions_per_kcycle,500
sf_top_1ghz,bench_lookups_per_kcycle,1000
sf_top_1ghz,cell_area_um2,5139.14
sf_top_1ghz,core_area_um2,189335
sf_top_1ghz,die_area_um2,193545
sf_top_1ghz,excepted_endpoints,0
sf_top_1ghz,exceptions,2
sf_top_1ghz,hold_slack_ns,0.003391
sf_top_1ghz,period_ns,1
sf_top_1ghz,power_mw,182.943
sf_top_1ghz,setup_slack_ns,0.045476
sf_top_1ghz,synth_cells,19992
sf_top_1ghz,timed_endpoints,35304
sf_top_1ghz,wire_length_um,954911
sf_top_eco1,bench_evictions_per_kcycle,500
sf_top_eco1,bench_lookups_per_kcycle,1000
sf_top_eco1,cell_area_um2,4827.18
sf_top_eco1,core_area_um2,189335
sf_top_eco1,die_area_um2,193545
sf_top_eco1,excepted_endpoints,0
sf_top_eco1,exceptions,2
sf_top_eco1,hold_slack_ns,0.001855
sf_top_eco1,period_ns,1.25
sf_top_eco1,power_mw,147.261
sf_top_eco1,setup_slack_ns,0.085126
sf_top_eco1,synth_cells,20002
sf_top_eco1,timed_endpoints,35316
sf_top_eco1,wire_length_um,958390
sf_top_wide,bench_evictions_per_kcycle,500
sf_top_wide,bench_lookups_per_kcycle,1000
sf_top_wide,cell_area_um2,4954.07
sf_top_wide,core_area_um2,192806
sf_top_wide,die_area_um2,197385
sf_top_wide,excepted_endpoints,0
sf_top_wide,exceptions,2
sf_top_wide,hold_slack_ns,0.002469
sf_top_wide,period_ns,1.25
sf_top_wide,power_mw,160.625
sf_top_wide,setup_slack_ns,0.065059
sf_top_wide,synth_cells,20002
sf_top_wide,timed_endpoints,35316
sf_top_wide,wire_length_um,1.04697e+06
