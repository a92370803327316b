name,figure,value
kva_bank,bench_cycles,10999
kva_bank,bench_hotset_pairs_per_kcycle,257
kva_bank,bench_pairs_per_kcycle,2000
kva_bank,bench_random_pairs_per_kcycle,1529
kva_bank,cell_area_um2,2231.63
kva_bank,core_area_um2,11697.1
kva_bank,die_area_um2,12170.9
kva_bank,excepted_endpoints,8
kva_bank,exceptions,6
kva_bank,hold_slack_ns,0.00414
kva_bank,logic_power_mw,4.73318
kva_bank,max_delays_ns,1
kva_bank,period_ns,1
kva_bank,power_mw,38.8054
kva_bank,setup_slack_ns,0.148441
kva_bank,synth_cells,12177
kva_bank,timed_endpoints,17098
kva_bank,wire_length_um,124262
kva_bank_eco,bench_cycles,11023
kva_bank_eco,bench_hotset_pairs_per_kcycle,257
kva_bank_eco,bench_pairs_per_kcycle,2000
kva_bank_eco,bench_random_pairs_per_kcycle,1529
kva_bank_eco,cell_area_um2,2231.63
kva_bank_eco,core_area_um2,11697.1
kva_bank_eco,die_area_um2,12170.9
kva_bank_eco,excepted_endpoints,8
kva_bank_eco,exceptions,6
kva_bank_eco,hold_slack_ns,0.00414
kva_bank_eco,logic_power_mw,4.72613
kva_bank_eco,max_delays_ns,1
kva_bank_eco,period_ns,1
kva_bank_eco,power_mw,38.7975
kva_bank_eco,setup_slack_ns,0.148328
kva_bank_eco,synth_cells,12152
kva_bank_eco,timed_endpoints,17098
kva_bank_eco,wire_length_um,124359
kva_bank_wide,bench_cycles,11023
kva_bank_wide,bench_hotset_pairs_per_kcycle,257
kva_bank_wide,bench_pairs_per_kcycle,2000
kva_bank_wide,bench_random_pairs_per_kcycle,1529
kva_bank_wide,cell_area_um2,2483.73
kva_bank_wide,core_area_um2,12176.5
kva_bank_wide,die_area_um2,12659.1
kva_bank_wide,excepted_endpoints,8
kva_bank_wide,exceptions,6
kva_bank_wide,hold_slack_ns,0.007605
kva_bank_wide,logic_power_mw,5.04741
kva_bank_wide,max_delays_ns,1
kva_bank_wide,period_ns,1
kva_bank_wide,power_mw,32.7028
kva_bank_wide,setup_slack_ns,0.04985
kva_bank_wide,synth_cells,13566
kva_bank_wide,timed_endpoints,19094
kva_bank_wide,wire_length_um,135202
kva_bank_wide_eco,bench_cycles,11023
kva_bank_wide_eco,bench_hotset_pairs_per_kcycle,257
kva_bank_wide_eco,bench_pairs_per_kcycle,2000
kva_bank_wide_eco,bench_random_pairs_per_kcycle,1529
kva_bank_wide_eco,cell_area_um2,2483.73
kva_bank_wide_eco,core_area_um2,12176.5
kva_bank_wide_eco,die_area_um2,12659.1
kva_bank_wide_eco,excepted_endpoints,8
kva_bank_wide_eco,exceptions,6
kva_bank_wide_eco,hold_slack_ns,0.007605
kva_bank_wide_eco,logic_power_mw,5.04951
kva_bank_wide_eco,max_delays_ns,1
kva_bank_wide_eco,period_ns,1
kva_bank_wide_eco,power_mw,32.7049
kva_bank_wide_eco,setup_slack_ns,0.049939
kva_bank_wide_eco,synth_cells,13584
kva_bank_wide_eco,timed_endpoints,19094
kva_bank_wide_eco,wire_length_um,135330
kva_top,bench_cycles,10999
kva_top,bench_hotset_pairs_per_kcycle,257
kva_top,bench_pairs_per_kcycle,2000
kva_top,bench_random_pairs_per_kcycle,1529
kva_top,cell_area_um2,4186.03
kva_top,core_area_um2,82961.7
kva_top,die_area_um2,84270
kva_top,excepted_endpoints,416
kva_top,exceptions,18
kva_top,hold_slack_ns,0.002052
kva_top,logic_power_mw,9.94932
kva_top,max_delays_ns,11
kva_top,period_ns,1
kva_top,power_mw,200.298
kva_top,setup_slack_ns,0.009664
kva_top,synth_cells,20799
kva_top,timed_endpoints,29296
kva_top,wire_length_um,370151
kva_top_eco,bench_cycles,11023
kva_top_eco,bench_hotset_pairs_per_kcycle,257
kva_top_eco,bench_pairs_per_kcycle,2000
kva_top_eco,bench_random_pairs_per_kcycle,1529
kva_top_eco,cell_area_um2,4223.93
kva_top_eco,core_area_um2,82961.7
kva_top_eco,die_area_um2,84270
kva_top_eco,excepted_endpoints,416
kva_top_eco,exceptions,18
kva_top_eco,hold_slack_ns,0.00205
kva_top_eco,logic_power_mw,9.9988
kva_top_eco,max_delays_ns,11
kva_top_eco,period_ns,1
kva_top_eco,power_mw,200.347
kva_top_eco,setup_slack_ns,0.009782
kva_top_eco,synth_cells,20970
kva_top_eco,timed_endpoints,29428
kva_top_eco,wire_length_um,379430
kva_top_eco2,bench_cycles,11023
kva_top_eco2,bench_hotset_pairs_per_kcycle,257
kva_top_eco2,bench_pairs_per_kcycle,2000
kva_top_eco2,bench_random_pairs_per_kcycle,1529
kva_top_eco2,cell_area_um2,4223.93
kva_top_eco2,core_area_um2,82961.7
kva_top_eco2,die_area_um2,84270
kva_top_eco2,excepted_endpoints,416
kva_top_eco2,exceptions,18
kva_top_eco2,hold_slack_ns,0.003617
kva_top_eco2,logic_power_mw,9.99934
kva_top_eco2,max_delays_ns,11
kva_top_eco2,period_ns,1
kva_top_eco2,power_mw,200.316
kva_top_eco2,setup_slack_ns,0.009393
kva_top_eco2,synth_cells,20894
kva_top_eco2,timed_endpoints,29436
kva_top_eco2,wire_length_um,379705
kva_top_tall,bench_cycles,11023
kva_top_tall,bench_hotset_pairs_per_kcycle,257
kva_top_tall,bench_pairs_per_kcycle,2000
kva_top_tall,bench_random_pairs_per_kcycle,1529
kva_top_tall,cell_area_um2,4224.96
kva_top_tall,core_area_um2,82953.2
kva_top_tall,die_area_um2,84270
kva_top_tall,excepted_endpoints,416
kva_top_tall,exceptions,18
kva_top_tall,hold_slack_ns,0.007335
kva_top_tall,logic_power_mw,9.90667
kva_top_tall,max_delays_ns,11
kva_top_tall,period_ns,1
kva_top_tall,power_mw,200.299
kva_top_tall,setup_slack_ns,0.02469
kva_top_tall,synth_cells,20970
kva_top_tall,timed_endpoints,29380
kva_top_tall,wire_length_um,401916
kva_top_tall_eco,bench_cycles,11023
kva_top_tall_eco,bench_hotset_pairs_per_kcycle,257
kva_top_tall_eco,bench_pairs_per_kcycle,2000
kva_top_tall_eco,bench_random_pairs_per_kcycle,1529
kva_top_tall_eco,cell_area_um2,4203.85
kva_top_tall_eco,core_area_um2,82953.2
kva_top_tall_eco,die_area_um2,84270
kva_top_tall_eco,excepted_endpoints,416
kva_top_tall_eco,exceptions,18
kva_top_tall_eco,hold_slack_ns,0.00766
kva_top_tall_eco,logic_power_mw,9.86411
kva_top_tall_eco,max_delays_ns,11
kva_top_tall_eco,period_ns,1
kva_top_tall_eco,power_mw,200.342
kva_top_tall_eco,setup_slack_ns,0.006253
kva_top_tall_eco,synth_cells,20894
kva_top_tall_eco,timed_endpoints,29392
kva_top_tall_eco,wire_length_um,416262
kva_top_wide,bench_cycles,11023
kva_top_wide,bench_hotset_pairs_per_kcycle,257
kva_top_wide,bench_pairs_per_kcycle,2000
kva_top_wide,bench_random_pairs_per_kcycle,1529
kva_top_wide,cell_area_um2,4179.95
kva_top_wide,core_area_um2,82953.2
kva_top_wide,die_area_um2,84270
kva_top_wide,excepted_endpoints,416
kva_top_wide,exceptions,18
kva_top_wide,hold_slack_ns,0.006609
kva_top_wide,logic_power_mw,9.74928
kva_top_wide,max_delays_ns,11
kva_top_wide,period_ns,1
kva_top_wide,power_mw,175.899
kva_top_wide,setup_slack_ns,0.039508
kva_top_wide,synth_cells,20890
kva_top_wide,timed_endpoints,29424
kva_top_wide,wire_length_um,417272
kva_top_wide_eco,bench_cycles,11023
kva_top_wide_eco,bench_hotset_pairs_per_kcycle,257
kva_top_wide_eco,bench_pairs_per_kcycle,2000
kva_top_wide_eco,bench_random_pairs_per_kcycle,1529
kva_top_wide_eco,cell_area_um2,4179.95
kva_top_wide_eco,core_area_um2,82953.2
kva_top_wide_eco,die_area_um2,84270
kva_top_wide_eco,excepted_endpoints,416
kva_top_wide_eco,exceptions,18
kva_top_wide_eco,hold_slack_ns,0.006609
kva_top_wide_eco,logic_power_mw,9.7495
kva_top_wide_eco,max_delays_ns,11
kva_top_wide_eco,period_ns,1
kva_top_wide_eco,power_mw,175.908
kva_top_wide_eco,setup_slack_ns,0.038993
kva_top_wide_eco,synth_cells,20894
kva_top_wide_eco,timed_endpoints,29430
kva_top_wide_eco,wire_length_um,417443
