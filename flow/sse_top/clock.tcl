# =============================================================================
# clock.tcl : sse_top clock trees and post-tree repair
# =============================================================================

source flow/lib/open.tcl
read_slice_views
load_stage 3_place
read_constraints
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------- tree cells
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root    BUFx16f_ASAP7_75t_L
set slice_clock_buffer BUFx24_ASAP7_75t_L

# ------------------------------------------------------- detach slice clocks
# A slice clock pin shares no leaf with the top's registers: on a shared leaf
# its load (3.1 pF in the floorplan views) slowed the registers' clock edge
# to 15 ns of slew. The pins come off the net for the build and each gets
# its own driver on the trunk afterwards.
set db [ord::get_db]
set slice_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set iterm [$inst findITerm $clock_port]
    lappend slice_clock_pins $iterm
    $iterm disconnect
}

# ----------------------------------------------------------------- build trees
# core_clk enters on the south edge east of the PLL keep-out and apb_clk on
# the north edge. The builder is kept out of the keep-out's blockage, so the
# core_clk trunk climbs the margin beside it to the spine.
set insertion [expr {$balance_slice_clocks ? {} : {-no_insertion_delay}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -obstruction_aware -repair_clock_nets {*}$insertion

# ------------------------------------------------------ slice clock drivers
# Each slice pin is driven by a buffer of its own in the spine, fed from the
# nearest trunk buffer of the core_clk tree (any level above the leaves).
set trunk {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_*core_clk* $name] && ![string match clkbuf_leaf_* $name]} { lappend trunk $inst }
}
set spine_y [expr {[[$block getDieArea] dy] / 2.0}]
foreach iterm $slice_clock_pins {
    set slice [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach inst $trunk {
        lassign [$inst getLocation] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    set name slice_clock_[$slice getName]
    set driver [odb::dbInst_create $block [$db findMaster $slice_clock_buffer] $name]
    $driver setLocation $x [expr {round($y + ($y < $spine_y ? 4.0 : -4.0) * $dbu)}]
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    $iterm connect $net
    [$driver findITerm A] connect [[$best findITerm Y] getNet]
    puts "clock: [$slice getName] driven by $name from [$best getName]"
}
global_connect

# ----------------------------------------------------------- post-tree repair
# The SDC is read again with the tree in place, so that port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $legal_displacement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $out/reports/4_cts.skew.rpt
report_clock_latency >> $out/reports/4_cts.skew.rpt
report_stage 4_cts
save_stage 4_cts
