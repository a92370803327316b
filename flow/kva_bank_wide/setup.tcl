# Wide-accumulator bank settings: those of the bank, with two 256x256 accumulator memories

source [file join $project_dir flow kva_bank setup.tcl]

# Macro views
lappend macro_lefs [file join $platform_dir lef fakeram7_256x256.lef]
lappend sram_libs [file join $platform_dir lib NLDM fakeram7_256x256.lib]
set macro_libs [dict create ss $sram_libs tt $sram_libs ff $sram_libs]
set memory_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

# Outline
# The row keeps the released core width of 118.32 um, and the band grows for 53% utilization.
set band_height 18.7

# Channels of the memory row
# The wide memories' 525 pins and the key's 269 share the first channel, the meta's 141 and
# memory B's 525 the second.
set key_channel 10.2
set meta_channel 8.18
