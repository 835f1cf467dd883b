# =============================================================================
# route.tcl : sse_top routing, fill and final views
# =============================================================================

source flow/lib/open.tcl
read_slice_views
load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]

# ------------------------------------------------------------- global route
# Over the slices only M7 is free, so the spine and channels carry every
# horizontal wire on M2, M4 and M6.
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $out/reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legal_displacement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_1_grt

# ----------------------------------------------------------- detailed route
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $out/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# --------------------------------------------------------------------- fill
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 5_route

# ------------------------------------------------------------------ outputs
write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

source $rc_tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 6_final
