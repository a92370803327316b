# Parasitic annotation count

# Count the drivers without parasitics, leaving out outputs that drive no net, such as the spare cells',
# and outputs whose net holds the driver alone, which a metal-only revision leaves where it moved every
# load away. Returns the counts of unannotated drivers, partly annotated drivers and open outputs.
proc count_unannotated_drivers {} {
  tee -variable annotation_log -quiet "report_parasitic_annotation -report_unannotated"
  if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation_log -> partial]} {
    flow_fail "parasitic annotation report not understood: [string range $annotation_log 0 200]"
  }
  if {![regexp {Found \d+ unannotated drivers\.?\n(.*?)Found \d+ partially} $annotation_log -> listed]} {
    flow_fail "parasitic annotation report lists no unannotated drivers: [string range $annotation_log 0 200]"
  }
  set listed [lmap line [split [string trim $listed] \n] {string trim $line}]
  set listed [lsearch -all -inline -not -exact $listed ""]
  if {[llength $listed] != $unannotated} {
    flow_fail "parasitic annotation report lists [llength $listed] of its $unannotated unannotated drivers"
  }
  set open_outputs 0
  foreach name $listed {
    set pin [get_pins -quiet $name]
    # The timer gives an empty list or NULL for a pin without a net, as it is loaded
    set nets [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : "pin"}]
    if {![llength $nets] || $nets eq "NULL"} {
      incr open_outputs
    } elseif {$nets ne "pin" && [llength [get_pins -quiet -of_objects $nets]]
              + [llength [get_ports -quiet -of_objects $nets]] == 1} {
      incr open_outputs
    }
  }
  return [list [expr {$unannotated - $open_outputs}] $partial $open_outputs]
}
