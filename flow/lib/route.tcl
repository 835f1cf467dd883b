# =============================================================================
# route.tcl : detailed routing and fill
# =============================================================================

source flow/lib/open.tcl
load_stage 5_1_grt
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment

# The guides are not stored in the database, so the global route is run
# again on the repaired placement before the detailed router takes it.
global_route -verbose

# ----------------------------------------------------------- detailed route
detailed_route -output_drc $out/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# --------------------------------------------------------------------- fill
# The routed database is kept before fill, so that a fill failure does not
# cost the detailed route.
save_stage 5_2_droute
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 5_route
