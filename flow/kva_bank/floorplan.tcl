# Bank floorplan

# Set the memories as three facing pairs, west to east, with the gap after each
# Key and meta form the middle pair, so the tag compare sits by their channel.
set memory_row [list \
  [list fakeram_256x128 {g_accumulator\[0\]\.} MY $channel_width] \
  [list fakeram_256x128 {g_accumulator\[1\]\.} R0 0] \
  [list fakeram_256x128 {(^|\.)u_key\.} MY $channel_width] \
  [list fakeram_256x64 {(^|\.)u_meta\.} R0 0] \
  [list fakeram_256x128 {g_accumulator\[2\]\.} MY $channel_width] \
  [list fakeram_256x128 {g_accumulator\[3\]\.} R0 0]]

source [file join $project_dir flow lib bank_floorplan.tcl]
