# =============================================================================
# place.tcl : repair and detailed placement
# =============================================================================

source flow/lib/open.tcl
load_stage 3_1_global
read_constraints
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
estimate_parasitics -placement

# --------------------------------------------------------------------- repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $hold_margin
adopt_into_regions

# --------------------------------------------------------- detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
report_loop 3_place
save_stage 3_place
