# Bank partition, scan shift mode

# Functional clk period in ps (1 GHz), which bounds the asynchronous resets
set functional_period 1000

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Hold scan_en high because this mode times the shift itself.
# Every scan flop then takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n pair_valid pair_data[*] pair_set[*] pair_workers[*] result_credit sweep_valid sweep_job[*] sweep_workers[*] scan_en scan_in[*]}]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]

# Time every port 3.0 ns in and out
set shift_inputs [get_ports {pair_valid pair_data[*] pair_set[*] pair_workers[*] result_credit sweep_valid sweep_job[*] sweep_workers[*] scan_in[*]}]
set shift_outputs [get_ports {pair_credit result_valid result_emit result_data[*] idle table_empty scan_out[*]}]
set_input_delay {*}$shift -max 3000 $shift_inputs
set_input_delay {*}$shift -min 0 $shift_inputs
set_output_delay {*}$shift -max 3000 $shift_outputs
set_output_delay {*}$shift -min 0 $shift_outputs

# Bound the asynchronous reset to one functional period and skip its removal check.
# rst_n only enters the bank's reset synchronizer, whose second stage absorbs
# a late or metastable release.
set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
