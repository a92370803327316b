# Spare-cell islands of the banks

# Take the mix and the 25 um pitch
source [file join $project_dir flow lib spare_mix.tcl]

# Find the band, the memory channels and the space under a shorter memory from the placed memories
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
