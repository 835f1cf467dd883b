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
# Each bank later joins the leaf of the nearest register that shares its
# clock net now. Registers behind a clock gate are never candidates, since a
# gated leaf would stop the bank with them.
set macro_peers {}
if {$detach_macro_clocks} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        set peers {}
        foreach other [[$iterm getNet] getITerms] {
            set peer [$other getInst]
            if {[[$peer getMaster] isBlock] || [[$other getMTerm] getName] ne "CLK"} continue
            if {[string match ICG* [[$peer getMaster] getName]]} continue
            lappend peers $peer
        }
        if {![llength $peers]} { error "no register shares the clock of [$inst getName]" }
        dict set macro_peers [$inst getName] $peers
        $iterm disconnect
    }
}

# ----------------------------------------------------------------- build tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -sink_clustering_enable -sink_clustering_size $clock_cluster -sink_clustering_max_diameter $clock_diameter \
    -repair_clock_nets

# ------------------------------------------------------- rejoin SRAM clocks
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set report [open $out/reports/4_cts.macro_clocks.rpt w]
dict for {name peers} $macro_peers {
    set clock_pin [[$block findInst $name] findITerm clk]
    lassign [pin_centre $clock_pin] px py
    set best ""
    set best_distance inf
    foreach peer $peers {
        lassign [pin_centre [$peer findITerm CLK]] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $peer
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    $clock_pin connect $leaf
    puts $report [format "%-40s %-24s via %s, %.1f um" $name [$leaf getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
close $report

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
