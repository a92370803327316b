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

# Spare-cell islands, about every 25 um over the band, in both memory channels and under the meta memory
source [file join $project_dir flow lib spare_mix.tcl]

# Find the band, the two channels and the space under the meta memory from the placed memories
# A channel runs from the pin edge of its mirrored memory to the pin edge of the memory east of it.
proc spare_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    }
  }
  set memories [lsort -integer -index 0 $memories]
  set memory_bottom [expr {[tcl::mathfunc::min {*}[lmap box $memories {lindex $box 1}]] / double($dbu)}]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set regions [list [list band $core_x0 $core_y0 $core_x1 $memory_bottom]]
  set number 0
  foreach west [lrange $memories 0 end-1] east [lrange $memories 1 end] {
    if {[lindex $west 4] eq "MY" && [lindex $east 4] eq "R0"} {
      lappend regions [list channel$number [expr {[lindex $west 2] / double($dbu)}] $memory_bottom \
        [expr {[lindex $east 0] / double($dbu)}] $core_y1]
      incr number
    }
  }

  # Add the space under a memory shorter than the row, which the band and the channels do not reach
  set number 0
  foreach memory $memories {
    set bottom [expr {[lindex $memory 1] / double($dbu)}]
    if {$bottom > $memory_bottom + 1.0} {
      lappend regions [list under$number [expr {[lindex $memory 0] / double($dbu)}] $memory_bottom \
        [expr {[lindex $memory 2] / double($dbu)}] $bottom]
      incr number
    }
  }
  return $regions
}

# End no scan chain on a spare flop, whose output would meet the scan port with no buffer
lappend scan_avoid_last spare_*
