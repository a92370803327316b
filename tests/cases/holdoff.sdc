# Clock of the hold-off cases
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_case_analysis 0 [get_ports scan_en]
