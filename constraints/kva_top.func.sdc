# Engine top level, functional mode

# Core clock: 1 GHz, the period in ps from which every one-period bound below is derived
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10% because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Hold scan_en low because functional mode has no shift paths.
# The clock gates then follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n reg_rst_n pair0_valid pair0_data[*] pair1_valid pair1_data[*] spill_ready emit_ready reg_req reg_write reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Ingress streams, west edge
set ingress_inputs [get_ports {pair0_valid pair0_data[*] pair1_valid pair1_data[*]}]
set ingress_outputs [get_ports {pair0_ready pair1_ready}]
set_input_delay {*}$core -max 500 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 500 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# Spill and emit streams, east edge
set egress_inputs [get_ports {spill_ready emit_ready}]
set egress_outputs [get_ports {spill_valid spill_data[*] emit_valid emit_data[*]}]
set_input_delay {*}$core -max 560 $egress_inputs
set_input_delay {*}$core -min 0 $egress_inputs
set_output_delay {*}$core -max 560 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# Register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 1600 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 1600 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# Bound the register-port crossing to one clk period in both directions, and skip hold.
# Request and acknowledge pass two-flop synchronizers, and the address, data
# and read data are held from request to acknowledge, so only the skew
# between the held word and its synchronized strobe needs a limit.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound the asynchronous resets to one clk period and skip their removal checks.
# Each reset only enters reset synchronizers, whose second stage absorbs a
# late or metastable release.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Bound the scan ports to one clk period and skip their hold checks.
# With scan_en low no flop takes scan data and no chain tail is read, so the
# chains that these ports join need only a limit on the wire, not a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay $clk_period -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]
