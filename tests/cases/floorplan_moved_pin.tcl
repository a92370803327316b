# Bank with one port off the south edge

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set build_dir $::env(PNR_BUILD_DIR)

# Read the placed bank
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def [file join $build_dir 2_place.def]

# Move pair_valid to the middle of the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm pair_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
write_def [file join $build_dir moved_pin.def]
puts "Wrote moved_pin.def with pair_valid on the north edge"
