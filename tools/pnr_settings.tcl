# Router settings of the layout stages

# Leave out the router's crosstalk cures
# Sign-off reads no crosstalk, and at the top these cures put 5,629 buffers on nets into and over the
# banks for edges of 71 ps, where the cells' limit is 320 ps. The slew and load repairs stay as they were.
set_signoff_parts -noise_cures 0

# Estimate wires from the extraction rules
# Without the rules the estimates take one average wire for every layer, unlike the extraction that
# sign-off reads.
set_extraction_rules_file [file join $::platform_dir rcx_patterns.rules]

# Repair hold up to the flow's margin and no further
# The router otherwise pads ends that already meet the margin, for coupling that sign-off does not read.
set ::hold_repair_options {-hold_missed_only}

# Repair hold on the extracted routes, and slew over 80% of the cells' 320 ps limit,
# then route and extract the new cells
# The routed repair mends only broken limits, so the flow's 20% slew margin is given as the limit here.
# Sign-off's extraction read one enable net at 327 ps where the router's read 307 ps.
proc repair_routed {margin} {
  global platform_dir
  set_max_transition 256 [current_design]
  repair_routed_timing -rounds 2 -hold_margin $margin -hold_args $::hold_repair_options \
    -extract_args [list -exact -ext_model_file [file join $platform_dir rcx_patterns.rules]]
}
