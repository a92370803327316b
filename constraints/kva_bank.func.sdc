# Bank partition, functional mode

# Core clock: 1 GHz, the period in ps from which every bound below is derived
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Hold scan_en low because functional mode has no shift paths.
# The clock gates then follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n pair_valid pair_data[*] pair_set[*] pair_workers[*] result_credit sweep_valid sweep_job[*] sweep_workers[*] scan_en scan_in[*]}]
set_load 4 [all_outputs]

# Boundary budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Give each side of the boundary 35% of the period (350 ps at 1 GHz).
# Every bank port has a flop behind it in the bank and another at the top,
# scan ports included once the chains are stitched, so the top's
# clock-to-output and about 120 um of wire with its buffers fit in that
# budget, and the bank keeps the remaining 30% for its own side.
set bank_inputs [get_ports {pair_valid pair_data[*] pair_set[*] pair_workers[*] result_credit sweep_valid sweep_job[*] sweep_workers[*] scan_in[*]}]
set bank_outputs [get_ports {pair_credit result_valid result_emit result_data[*] idle table_empty scan_out[*]}]
set boundary_budget [expr {0.35 * $clk_period}]
set_input_delay {*}$core -max $boundary_budget $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs
set_output_delay {*}$core -max $boundary_budget $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# Bound the asynchronous reset to one period and skip its removal check.
# rst_n only enters the bank's reset synchronizer, whose second stage absorbs
# a late or metastable release.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
