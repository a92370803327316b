name,figure,value
kva_bank,bench_cycles,10977
kva_bank,bench_pairs_per_kcycle,2000
kva_bank,bench_random_pairs_per_kcycle,1499
kva_bank,cell_area_um2,2346.48
kva_bank,core_area_um2,11697.1
kva_bank,die_area_um2,12170.9
kva_bank,excepted_endpoints,8
kva_bank,exceptions,6
kva_bank,hold_slack_ns,0.006274
kva_bank,max_delays_ns,1.111
kva_bank,period_ns,1.111
kva_bank,power_mw,36.6434
kva_bank,setup_slack_ns,0.114444
kva_bank,synth_cells,12042
kva_bank,timed_endpoints,17034
kva_bank,wire_length_um,122597
