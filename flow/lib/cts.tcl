# =============================================================================
# cts.tcl : clock tree and post-tree repair
# =============================================================================

source flow/lib/open.tcl
load_stage 3_place
read_constraints
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
source flow/$::env(FLOW_BLOCK)/clock.tcl
set block [ord::get_db_block]

# --------------------------------------------------------- detach SRAM clocks
set macro_clocks {}
if {$detach_macro_clocks} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        dict set macro_clocks [$inst getName] [$iterm getNet]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------- build tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -sink_clustering_enable -sink_clustering_size $clock_cluster -sink_clustering_max_diameter $clock_diameter \
    -repair_clock_nets

# ------------------------------------------------------- rejoin SRAM clocks
proc nearest_leaf {inst} {
    set box [$inst getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach register [all_registers -cells] {
        set other [sta::sta_to_db_inst $register]
        if {[[$other getMaster] isBlock]} continue
        lassign [$other getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $other
        }
    }
    return [[$best findITerm CLK] getNet]
}

dict for {name net} $macro_clocks {
    set inst [$block findInst $name]
    [$inst findITerm clk] connect [nearest_leaf $inst]
}

# ----------------------------------------------------------- post-tree repair
# The SDC is read again with the tree in place, so that port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
adopt_into_regions
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
adopt_into_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $out/reports/4_cts.skew.rpt
report_clock_latency >> $out/reports/4_cts.skew.rpt
report_stage 4_cts
report_loop 4_cts
save_stage 4_cts
