# Bank settings

# Macro views
set macro_lefs [list \
  [file join $platform_dir lef fakeram_256x128.lef] \
  [file join $platform_dir lef fakeram_256x64.lef]]
set sram_libs [list \
  [file join $platform_dir lib NLDM fakeram_256x128.lib] \
  [file join $platform_dir lib NLDM fakeram_256x64.lib]]
set macro_libs [dict create ss $sram_libs tt $sram_libs ff $sram_libs]
set memory_masters {fakeram_256x128 fakeram_256x64}

# Constraints by mode
set sdc_func [file join $project_dir constraints kva_bank.func.sdc]
set sdc_shift [file join $project_dir constraints kva_bank.shift.sdc]

# Routing layers
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Outline
set channel_width 6.0
set core_margin 1.08
set band_height 14.8

# Placement
set place_density 0.62

# Scan chains by clock
set scan_enable_port scan_en
set scan_chain_ports {clk {0 1 2 3}}
set scan_avoid_last {*_sync.meta*}

# Spare-cell islands, about every 25 um over the band, in the three memory channels and under the meta memory
source [file join $project_dir flow lib bank_spares.tcl]

# Port buffers
# Each output is driven by a flop or a kept buffer, so no output buffer is added.
set buffer_output_ports 0
