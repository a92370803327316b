# Layout picture

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set build_dir [file normalize $::env(PNR_BUILD_DIR)]

# Read the views and the layout
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def [file join $build_dir $::env(IMAGE_STAGE).def]

# Save the picture
set image [file join $build_dir $::env(IMAGE_STAGE).png]
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "Saved $image"
