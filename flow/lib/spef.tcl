# Parasitics of the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir .. $flow_level setup.tcl]

# Extract the routed wires
# The kit has one set of extraction rules, so one file serves every corner.
load_design ss final
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir $design.spef]
puts "Wrote $design.spef"
