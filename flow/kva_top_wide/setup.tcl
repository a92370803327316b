# Wide-accumulator portrait top settings: those of the portrait top, on kva_bank_wide

set bank_cell kva_bank_wide
source [file join $project_dir flow kva_top_tall setup.tcl]

# Egress pins on the east edge, from just above the taller bank array to the keep-out
# The array ends at y 223.06 um, so the span holds 162 pins a layer at 87 nm.
set egress_pin_span {223.5 237.5}

# Keep routing 0.1 um off the keep-out's edges
# In the 15.4 um corridor the router ran M2 and M3 wires with their centre lines 45 to 90 nm under the
# keep-out's south edge, inside the floorplan check's margin.
set keep_out_route_margin 0.1

# Islands also in the channel between the bank rows
set spare_row_channel 1

# Make the islands after the timing-driven placement, so that each takes the clock of the flops that
# stay around it
set spares_after_timing_placement 1

# Let the last bank clock delay pass the target, as the wide top's released tree does
set bank_clock_undershoot 0
