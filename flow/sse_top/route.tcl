# =============================================================================
# route.tcl : sse_top detailed routing, fill and final views
# =============================================================================

source flow/lib/open.tcl
read_slice_views
load_stage 5_1_grt

# The slice abstract blocks its own pins, so the detailed router finds no
# access point on them (DRT-0073). The slices are routed on a copy of the
# abstract whose blockages stop at the pins (slice_access.py), swapped in
# under the same cell name so that timing keeps the slice views.
read_lef $out/sse_slice_access.lef
set access [[[ord::get_db] findLib sse_slice_access] findMaster $slice_master]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} { $inst swapMaster $access }
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$guide_layer -clock $min_clock_layer-$guide_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
set_global_routing_layer_adjustment $guide_layer 1.0

# The guides are not stored in the database, so the repaired placement is
# routed globally again before the detailed router takes it.
global_route -verbose
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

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

# ------------------------------------------------------------------ outputs
write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

# Timing reads the extracted parasitics back from the SPEF, once per corner
source flow/lib/extract.tcl
extract_routed $out/6_final.spef
read_routed $out/6_final.spef {ss ff}
report_stage 6_final
