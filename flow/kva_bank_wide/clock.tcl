# Wide-accumulator bank clock tree: that of the bank

source [file join $project_dir flow kva_bank clock.tcl]

# Let the builder size the leaves, as the wide bank's released tree was built
set clock_cluster_options {}
