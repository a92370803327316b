name,figure,value
kva_bank,bench_cycles,10977
kva_bank,bench_hotset_pairs_per_kcycle,252
kva_bank,bench_pairs_per_kcycle,2000
kva_bank,bench_random_pairs_per_kcycle,1499
kva_bank,cell_area_um2,2203.94
kva_bank,core_area_um2,11697.1
kva_bank,die_area_um2,12170.9
kva_bank,excepted_endpoints,8
kva_bank,exceptions,6
kva_bank,hold_slack_ns,0.005508
kva_bank,logic_power_mw,4.14542
kva_bank,max_delays_ns,1.111
kva_bank,period_ns,1.111
kva_bank,power_mw,36.5085
kva_bank,setup_slack_ns,0.145674
kva_bank,synth_cells,12042
kva_bank,timed_endpoints,17034
kva_bank,wire_length_um,120948
kva_top,bench_cycles,10977
kva_top,bench_hotset_pairs_per_kcycle,252
kva_top,bench_pairs_per_kcycle,2000
kva_top,bench_random_pairs_per_kcycle,1499
kva_top,cell_area_um2,4076.32
kva_top,core_area_um2,82961.7
kva_top,die_area_um2,84270
kva_top,excepted_endpoints,420
kva_top,exceptions,18
kva_top,hold_slack_ns,0.003126
kva_top,logic_power_mw,8.69008
kva_top,max_delays_ns,11.111
kva_top,period_ns,1.111
kva_top,power_mw,187.152
kva_top,setup_slack_ns,0.102968
kva_top,synth_cells,20589
kva_top,timed_endpoints,29076
kva_top,wire_length_um,386020
kva_top_eco,bench_cycles,11002
kva_top_eco,bench_hotset_pairs_per_kcycle,252
kva_top_eco,bench_pairs_per_kcycle,2000
kva_top_eco,bench_random_pairs_per_kcycle,1499
kva_top_eco,cell_area_um2,4118.12
kva_top_eco,core_area_um2,82961.7
kva_top_eco,die_area_um2,84270
kva_top_eco,excepted_endpoints,420
kva_top_eco,exceptions,18
kva_top_eco,hold_slack_ns,0.005132
kva_top_eco,logic_power_mw,8.7321
kva_top_eco,max_delays_ns,11.111
kva_top_eco,period_ns,1.111
kva_top_eco,power_mw,187.194
kva_top_eco,setup_slack_ns,0.079804
kva_top_eco,synth_cells,21274
kva_top_eco,timed_endpoints,29208
kva_top_eco,wire_length_um,396998
