# =============================================================================
# global_route.tcl : sse_top global routing and repair
# =============================================================================

source flow/lib/open.tcl
read_slice_views
load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use

# ------------------------------------------------------------- global route
# The router takes the double spacing off a congested clock net only after
# its 50 iterations and then starts them again, so the tree's non-default
# rules are taken off first.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Over the slices only M7 is free, so the spine and channels carry every
# horizontal wire on M2, M4 and M6.
set_routing_layers -signal $min_layer-$guide_layer -clock $min_clock_layer-$guide_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
set_global_routing_layer_adjustment $guide_layer 1.0
source flow/sse_top/edge_fix.tcl
add_edge_keepouts
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before

# ------------------------------------------------------------------- repair
# The central region has steered global placement and is taken off here.
# Hold repair legalizes its buffers itself, no more than 27 um from where it
# put them, and a buffer for a register deep inside the full region found
# no site outside it (DPL-0036 on 111 hold buffers).
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Setup repair is capped: on the final slice views it ran 58 minutes for
# 1,763 moves and ended at -93.4 ps. Its cells are legalized before hold
# repair, which stopped on the setup buffers left over the slices.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 200
adopt_into_regions
detailed_placement -max_displacement $legal_displacement
repair_timing -hold -hold_margin $hold_margin
adopt_into_regions
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair.rpt
remove_edge_keepouts

# The database stores the last routing layers set, so M7 is set again as the
# top's highest signal layer before it is saved.
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt
