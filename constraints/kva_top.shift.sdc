# Engine top level, scan shift mode

# Functional clk period in ps (1 GHz), which bounds the asynchronous resets
set functional_period 1000

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10% because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Hold scan_en high because this mode times the shift itself.
# Every scan flop then takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n reg_rst_n pair0_valid pair0_data[*] pair1_valid pair1_data[*] spill_ready emit_ready reg_req reg_write reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Scan chain 23 shifts on reg_clk and every other chain on clk
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}

# Time the streams and the clk chains' scan ports 3.0 ns in and out on clk
set core_inputs [get_ports [concat {pair0_valid pair0_data[*] pair1_valid pair1_data[*] spill_ready emit_ready} $clk_scan_inputs]]
set core_outputs [get_ports [concat {pair0_ready pair1_ready spill_valid spill_data[*] emit_valid emit_data[*]} $clk_scan_outputs]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Time the register port and chain 23's scan ports 3.0 ns in and out on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[23]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[23]}]
set_input_delay {*}$register_side -max 3000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 3000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# Bound the clk and reg_clk crossing inside the block to one shift period in both directions, and skip
# its hold, because the two clocks stay unrelated in shift
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound the asynchronous resets to one functional clk period and skip their removal checks.
# Each reset only enters reset synchronizers, whose second stage absorbs a
# late or metastable release.
set_max_delay $functional_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
