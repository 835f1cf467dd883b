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
set slice_clock_buffer BUFx8_ASAP7_75t_L

# ------------------------------------------------------- detach slice clocks
# The slice registers sit a whole tree (the slice's insertion delay) behind
# the slice clock pin, so the pins come off core_clk while the top's tree is
# built and are then tapped from the trunk at an earlier point.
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
# core_clk trunk climbs the margin beside it to the central block.
set tree_options {}
if {!$clock_gate_insertion} { lappend tree_options -no_insertion_delay }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -obstruction_aware -repair_clock_nets {*}$tree_options

# ---------------------------------------------------- slice insertion delay
# Taken from the slow view's max_clock_tree_path on the slice clock pin
proc slice_insertion {lib_file pin_name} {
    set fh [open $lib_file]
    set text [read $fh]
    close $fh
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { error "no pin $pin_name in $lib_file" }
    set text [string range $text $start end]
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
        error "no max_clock_tree_path on $pin_name in $lib_file"
    }
    return $value
}
set insertion [slice_insertion $slice_lib(ss) $clock_port]

# --------------------------------------------------------- register latency
proc mean_latency {clock} {
    set total 0.0
    set clock_pins [all_registers -clock $clock -clock_pins]
    foreach pin $clock_pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $clock_pins]}]
}
set_propagated_clock [all_clocks]
set_layer_parasitics
estimate_parasitics -placement
set register_latency [mean_latency $clock_port]
puts [format "clock: top registers at %.1f ps, slice insertion %.1f ps" $register_latency $insertion]

# ------------------------------------------------------ slice clock drivers
# Each slice pin gets a buffer of its own at the slice, fed from the trunk
# buffer whose arrival plus the feed to the slice and the slice's insertion
# comes nearest the top's mean register latency. The feed is first reckoned
# at 0.7 ps/um, what the repaired feeds of earlier trees took, buffer
# included. The latency balancer's delay buffers count as trunk.
set trunk {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match clkbuf_*core_clk* $name] && ![string match clkbuf_leaf_* $name]) || [string match delaybuf_*core_clk $name]} {
        lappend trunk $inst
    }
}

proc nearest_tap {x y per_um target} {
    set best ""
    set best_error inf
    foreach inst $::trunk {
        lassign [$inst getLocation] tx ty
        set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($::dbu)}]
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        set error [expr {abs($arrival + $per_um * $distance - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $inst
        }
    }
    return [list $best $best_error]
}

set spine_y [expr {[[$block getDieArea] dy] / 2.0}]
set taps {}
foreach iterm $slice_clock_pins {
    set slice [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_tap $x $y 0.7 [expr {$register_latency - $insertion}]] best best_error
    set name slice_clock_[$slice getName]
    set driver [odb::dbInst_create $block [$db findMaster $slice_clock_buffer] $name]
    $driver setLocation $x [expr {round($y + ($y < $spine_y ? 4.0 : -4.0) * $dbu)}]
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    $iterm connect $net
    [$driver findITerm A] connect [[$best findITerm Y] getNet]
    dict set taps $iterm [list $driver $best]
    puts [format "clock: %s driven by %s from %s (estimated error %.1f ps)" [$slice getName] $name [$best getName] $best_error]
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
adopt_into_regions
detailed_placement -max_displacement $legal_displacement

# ------------------------------------------------------ slice tap correction
# A slice that still misses the mean latency by more than 15 ps is moved
# once to the trunk buffer that the measured delay of its own feed calls for.
# Repair buffers left without a load on the old feed are removed.
estimate_parasitics -placement
set register_latency [mean_latency $clock_port]
set moved 0
dict for {iterm tap} $taps {
    lassign $tap driver source
    set name [[$iterm getInst] getName]
    set arrival [get_property [get_pins $name/$clock_port] arrival_max_rise]
    set offset [expr {$arrival + $insertion - $register_latency}]
    if {abs($offset) <= 15.0} continue
    lassign [$iterm getAvgXY] found x y
    lassign [$source getLocation] sx sy
    set distance [expr {max(1.0, (abs($sx - $x) + abs($sy - $y)) / double($dbu))}]
    set feed [expr {$arrival - [get_property [get_pins [$source getName]/Y] arrival_max_rise]}]
    lassign [nearest_tap $x $y [expr {$feed / $distance}] [expr {$register_latency - $insertion}]] best best_error
    if {$best eq $source} continue

    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set feeder [[lindex [$old getITerms] 0] getInst]
        if {$feeder in $trunk || ![string match BUF* [[$feeder getMaster] getName]]} break
        set upstream [[$feeder findITerm A] getNet]
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $old
        set old $upstream
    }
    puts [format "clock: %s off by %.1f ps, feed %.2f ps/um, moved to %s (estimated error %.1f ps)" \
        $name $offset [expr {$feed / $distance}] [$best getName] $best_error]
    incr moved
}
if {$moved} {
    estimate_parasitics -placement
    repair_clock_nets
    adopt_into_regions
    detailed_placement -max_displacement $legal_displacement
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
adopt_into_regions
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $out/reports/4_cts.skew.rpt
report_clock_latency >> $out/reports/4_cts.skew.rpt

# ------------------------------------------------------------ slice balance
set register_latency [mean_latency $clock_port]
set latencies [lsort -real [lmap pin [all_registers -clock $clock_port -clock_pins] { get_property $pin arrival_max_rise }]]
set last [expr {[llength $latencies] - 1}]
set spread [format "clock: %s register latency min %.1f p10 %.1f median %.1f p90 %.1f max %.1f over %d" $clock_port \
    [lindex $latencies 0] [lindex $latencies [expr {$last / 10}]] [lindex $latencies [expr {$last / 2}]] \
    [lindex $latencies [expr {$last * 9 / 10}]] [lindex $latencies end] [llength $latencies]]
puts $spread
set fh [open $out/reports/4_cts.skew.rpt a]
puts $fh "\n$spread"
puts $fh [format "\nslice clock pins against the top's mean register latency of %.1f ps" $register_latency]
foreach iterm $slice_clock_pins {
    set name [[$iterm getInst] getName]
    set arrival [get_property [get_pins $name/$clock_port] arrival_max_rise]
    puts $fh [format "  %-14s pin %6.1f ps  registers %6.1f ps  offset %6.1f ps" $name $arrival \
        [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $register_latency}]]
}
close $fh
report_stage 4_cts
save_stage 4_cts
