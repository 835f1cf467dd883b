# =============================================================================
# route.tcl : sse_top detailed routing
# =============================================================================

source flow/lib/open.tcl
read_slice_views
load_stage 5_1_grt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$guide_layer -clock $min_clock_layer-$guide_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
set_global_routing_layer_adjustment $guide_layer 1.0

# The guides are not stored in the database, so the repaired placement is
# routed globally again before the detailed router takes it.
source flow/sse_top/edge_fix.tcl
add_edge_keepouts
global_route -verbose
remove_edge_keepouts
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# ----------------------------------------------------------- detailed route
detailed_route -output_drc $out/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill is placed after the ECO, which would take it out again
save_stage 5_route

# ------------------------------------------------------------- routed timing
# Timing reads the extracted parasitics back from the SPEF, once per corner
source flow/lib/extract.tcl
source flow/sse_top/electrical.tcl
extract_routed $out/5_route.spef
read_routed $out/5_route.spef {ss ff}
report_stage 5_route
report_electrical 5_route
