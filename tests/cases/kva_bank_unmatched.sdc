# Bank clock with one exception on a port that does not exist
create_clock -name clk -period 1111 [get_ports clk]
set_false_path -from [get_ports pair_dat[*]]
