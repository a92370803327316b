# Wide-accumulator bank floorplan

# Face each wide memory with key or meta, west to east, with the gap after each
# Memory A holds ways 0 and 1, memory B ways 2 and 3. Facing A with B would put 1,050 pins in one
# channel.
set memory_row [list \
  [list fakeram7_256x256 {g_accumulator\[0\]\.} MY $key_channel] \
  [list fakeram_256x128 {(^|\.)u_key\.} R0 0] \
  [list fakeram_256x64 {(^|\.)u_meta\.} MY $meta_channel] \
  [list fakeram7_256x256 {g_accumulator\[1\]\.} R0 0]]

# Face A with B, only to compare the two arrangements at global route
if {[info exists ::env(BANK_FACE_ACCUMULATORS)]} {
  set memory_row [list \
    [list fakeram_256x128 {(^|\.)u_key\.} MY [expr {$key_channel + $meta_channel - 12.0}]] \
    [list fakeram_256x64 {(^|\.)u_meta\.} R0 0] \
    [list fakeram7_256x256 {g_accumulator\[0\]\.} MY 12.0] \
    [list fakeram7_256x256 {g_accumulator\[1\]\.} R0 0]]
}

source [file join $project_dir flow lib bank_floorplan.tcl]
