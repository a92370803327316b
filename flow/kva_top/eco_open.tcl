# Release 3.1's INGRESS_STALLS change on kva_top_eco, on the spares of the clk island nearest to the
# stall register
# kva_top_eco is the unpatched synthesis with release 1.1's ECO cells, so the portrait list's tap cell
# names another cell here. The tap is found on the start's layout instead: the one net that the gates
# into both stream ready registers share, the core's open signal inverted with the core reset folded
# in, as the ready registers see it. The island's inverter gives it back, a spare flop holds it one clk
# cycle, and the flop's QN feeds its scan chain and, through the NOR2 with its second input still tied
# low, the AND2 with the stall register's old input.
set eco_stall_register {cell u_reg_core.stall_seen$_DFF_P_}
set eco_ready_registers {{g_ingress[0].u_ingress.ready$_DFF_P_} {g_ingress[1].u_ingress.ready$_DFF_P_}}
set eco_island_clock clk
set eco_island_anchor $eco_stall_register

# Let the change reach M6 and V5, and lay its new wires on M2 to M4
# Release 1.1 routed the stall register's old input (eco_net_65) on M2 to M6 with V1 to V5, and that
# net loses the register's D pin, so it must be routed anew; its M5 and M6 wires and V4 and V5 vias
# leave the layout, and no new wire goes there. Every layer from M7 and V6 up stays the base's.
set eco_top_layer M6
set eco_route_top_layer M4

# The input nets of the cell that drives a register's D pin
proc eco_driver_inputs {block register} {
  set inst [eco_inst [list cell $register]]
  set net [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    flow_fail "the D pin of $register has no driving cell"
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  return $inputs
}

proc eco_connections_of_layout {block} {
  global eco_stall_register eco_ready_registers
  set shared [eco_driver_inputs $block [lindex $eco_ready_registers 0]]
  foreach register [lrange $eco_ready_registers 1 end] {
    set inputs [eco_driver_inputs $block $register]
    set shared [lmap name $shared {expr {[lsearch -exact $inputs $name] >= 0 ? $name : [continue]}}]
  }
  if {[llength $shared] != 1} {
    flow_fail "the stream ready registers' gates share [llength $shared] input nets, not one: $shared"
  }
  set tap [lindex $shared 0]
  puts "ECO: the stream ready registers see the core's open signal on net [plain $tap]"
  return [list \
    [list {spare inv} A [list net $tap]] \
    [list {spare inv} Y {new eco_open_next}] \
    [list {spare flop0} D {new eco_open_next}] \
    [list {spare nor2} A {pin {spare flop0} QN}] \
    [list {spare nor2} Y {new eco_open_seen}] \
    [list {spare and2} A [list pin $eco_stall_register D]] \
    [list {spare and2} B {new eco_open_seen}] \
    [list {spare and2} Y {new eco_stall_next}] \
    [list $eco_stall_register D {new eco_stall_next}]]
}
