# =============================================================================
# global.tcl : global placement and scan stitching
# =============================================================================

source flow/lib/open.tcl
load_stage 2_floorplan
read_constraints
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
source flow/lib/scan_stitch.tcl
estimate_parasitics -placement

# Every endpoint must be constrained, and no clock or input may be missing
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops > $out/reports/check_setup.rpt
set fh [open $out/reports/check_setup.rpt]
set findings [string trim [read $fh]]
close $fh
if {$findings ne ""} { error "check_setup: [lindex [split $findings \n] 0]" }

report_stage 3_1_global
report_loop 3_1_global
save_stage 3_1_global
