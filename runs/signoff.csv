name,figure,value
sf_bank,bench_dirty_evictions_per_kcycle,465
sf_bank,bench_evictions_per_kcycle,500
sf_bank,bench_lookups_per_kcycle,999
sf_bank,cell_area_um2,3295.25
sf_bank,core_area_um2,17496
sf_bank,die_area_um2,18083.9
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.008805
sf_bank,period_ns,1.25
sf_bank,power_mw,16.6616
sf_bank,setup_slack_ns,0.062177
sf_bank,synth_cells,15975
sf_bank,timed_endpoints,21594
sf_bank,wire_length_um,192219
sf_bank_1ghz,bench_dirty_evictions_per_kcycle,465
sf_bank_1ghz,bench_evictions_per_kcycle,500
sf_bank_1ghz,bench_lookups_per_kcycle,999
sf_bank_1ghz,cell_area_um2,3306.42
sf_bank_1ghz,core_area_um2,17496
sf_bank_1ghz,die_area_um2,18083.9
sf_bank_1ghz,excepted_endpoints,0
sf_bank_1ghz,exceptions,2
sf_bank_1ghz,hold_slack_ns,0.009232
sf_bank_1ghz,period_ns,1
sf_bank_1ghz,power_mw,20.4899
sf_bank_1ghz,setup_slack_ns,0.061235
sf_bank_1ghz,synth_cells,16035
sf_bank_1ghz,timed_endpoints,21658
sf_bank_1ghz,wire_length_um,202947
sf_bank_eco1,bench_dirty_evictions_per_kcycle,465
sf_bank_eco1,bench_evictions_per_kcycle,500
sf_bank_eco1,bench_lookups_per_kcycle,999
sf_bank_eco1,cell_area_um2,3295.25
sf_bank_eco1,core_area_um2,17496
sf_bank_eco1,die_area_um2,18083.9
sf_bank_eco1,excepted_endpoints,0
sf_bank_eco1,exceptions,2
sf_bank_eco1,hold_slack_ns,0.008845
sf_bank_eco1,period_ns,1.25
sf_bank_eco1,power_mw,16.641
sf_bank_eco1,setup_slack_ns,0.062496
sf_bank_eco1,synth_cells,16037
sf_bank_eco1,timed_endpoints,21620
sf_bank_eco1,wire_length_um,195948
sf_bank_wide,bench_dirty_evictions_per_kcycle,465
sf_bank_wide,bench_evictions_per_kcycle,500
sf_bank_wide,bench_lookups_per_kcycle,999
sf_bank_wide,cell_area_um2,3189.4
sf_bank_wide,core_area_um2,17336.2
sf_bank_wide,die_area_um2,17950.9
sf_bank_wide,excepted_endpoints,0
sf_bank_wide,exceptions,2
sf_bank_wide,hold_slack_ns,0.008668
sf_bank_wide,period_ns,1.25
sf_bank_wide,power_mw,18.1957
sf_bank_wide,setup_slack_ns,0.073472
sf_bank_wide,synth_cells,15413
sf_bank_wide,timed_endpoints,21286
sf_bank_wide,wire_length_um,178113
sf_top,bench_dirty_evictions_per_kcycle,465
sf_top,bench_evictions_per_kcycle,500
sf_top,bench_lookups_per_kcycle,999
sf_top,cell_area_um2,5527.7
sf_top,core_area_um2,189335
sf_top,die_area_um2,193545
sf_top,excepted_endpoints,0
sf_top,exceptions,2
sf_top,hold_slack_ns,0.001279
sf_top,period_ns,1.25
sf_top,power_mw,147.134
sf_top,setup_slack_ns,0.036742
sf_top,synth_cells,21710
sf_top,timed_endpoints,41836
sf_top,wire_length_um,995898
sf_top_1ghz,bench_dirty_evictions_per_kcycle,465
sf_top_1ghz,bench_evictions_per_kcycle,500
sf_top_1ghz,bench_lookups_per_kcycle,999
sf_top_1ghz,cell_area_um2,5919.95
sf_top_1ghz,core_area_um2,189335
sf_top_1ghz,die_area_um2,193545
sf_top_1ghz,excepted_endpoints,0
sf_top_1ghz,exceptions,2
sf_top_1ghz,hold_slack_ns,0.003204
sf_top_1ghz,period_ns,1
sf_top_1ghz,power_mw,183.37
sf_top_1ghz,setup_slack_ns,0.033255
sf_top_1ghz,synth_cells,21803
sf_top_1ghz,timed_endpoints,41822
sf_top_1ghz,wire_length_um,1.0048e+06
sf_top_eco1,bench_dirty_evictions_per_kcycle,465
sf_top_eco1,bench_evictions_per_kcycle,500
sf_top_eco1,bench_lookups_per_kcycle,999
sf_top_eco1,cell_area_um2,5527.7
sf_top_eco1,core_area_um2,189335
sf_top_eco1,die_area_um2,193545
sf_top_eco1,excepted_endpoints,0
sf_top_eco1,exceptions,2
sf_top_eco1,hold_slack_ns,0.001279
sf_top_eco1,period_ns,1.25
sf_top_eco1,power_mw,146.953
sf_top_eco1,setup_slack_ns,0.036742
sf_top_eco1,synth_cells,21761
sf_top_eco1,timed_endpoints,41836
sf_top_eco1,wire_length_um,996246
sf_top_wide,bench_dirty_evictions_per_kcycle,465
sf_top_wide,bench_evictions_per_kcycle,500
sf_top_wide,bench_lookups_per_kcycle,999
sf_top_wide,cell_area_um2,5770.98
sf_top_wide,core_area_um2,192806
sf_top_wide,die_area_um2,197385
sf_top_wide,excepted_endpoints,0
sf_top_wide,exceptions,2
sf_top_wide,hold_slack_ns,0.002179
sf_top_wide,period_ns,1.25
sf_top_wide,power_mw,160.417
sf_top_wide,setup_slack_ns,0.074213
sf_top_wide,synth_cells,21761
sf_top_wide,timed_endpoints,41792
sf_top_wide,wire_length_um,1.08649e+06
