# Settings of both top levels

# Macro views, the bank's from its placed layout
# A derivative top names its bank's cell before this file is read.
if {![info exists bank_cell]} {
  set bank_cell kva_bank
}
set bank_dir [file join [file dirname $build_dir] $bank_cell]
set macro_lefs [list \
  [file join $platform_dir lef fakeregfile_128x64.lef] \
  [file join $platform_dir lef fakeregfile_64x64.lef] \
  [file join $bank_dir $bank_cell.lef]]
set regfile_libs [list \
  [file join $platform_dir lib NLDM fakeregfile_128x64.lib] \
  [file join $platform_dir lib NLDM fakeregfile_64x64.lib]]
set macro_libs [dict create \
  ss [concat $regfile_libs [list [file join $bank_dir ${bank_cell}_ss.lib]]] \
  tt [concat $regfile_libs [list [file join $bank_dir ${bank_cell}_tt.lib]]] \
  ff [concat $regfile_libs [list [file join $bank_dir ${bank_cell}_ff.lib]]]]

# Constraints by mode
set sdc_func [file join $project_dir constraints kva_top.func.sdc]
set sdc_shift [file join $project_dir constraints kva_top.shift.sdc]

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Scan chains by clock
set scan_enable_port scan_en
set scan_chain_ports {clk {16 17 18 19 20 21 22} reg_clk {23}}
set scan_avoid_last {*_sync.meta*}

# Port buffers
# An output driven by a gate, or by a flop that also drives logic, gets a buffer of its own, since
# sign-off's port check refuses a port that meets logic directly.
set buffer_output_ports 1
