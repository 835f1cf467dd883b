# =============================================================================
# retime.tcl : sse_top stage timing on other slice views
# =============================================================================

source flow/lib/open.tcl
read_slice_views
set stage $::env(RETIME_STAGE)
load_stage $stage
if {[string match 3_* $stage]} {
    read_constraints
} else {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}
set_layer_parasitics
estimate_parasitics -placement
report_stage ${stage}_views
