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

# A moved clock buffer leaves repair buffers on its old feed without a load,
# which are removed up to the trunk.
proc feed_from {driver tap} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect [[$tap findITerm Y] getNet]
    while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set feeder [[lindex [$old getITerms] 0] getInst]
        if {$feeder in $::trunk || ![string match BUF* [[$feeder getMaster] getName]]} break
        set upstream [[$feeder findITerm A] getNet]
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $old
        set old $upstream
    }
}

set spine_y [expr {[[$block getDieArea] dy] / 2.0}]
set taps {}
foreach iterm $slice_clock_pins {
    set slice [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_tap $x $y 0.7 [expr {$register_latency - $insertion}]] best best_error
    set name slice_clock_[$slice getName]
    set driver [odb::dbInst_create $block [$db findMaster $slice_clock_buffer] slice_clock_buffer_[$slice getName]]
    $driver setLocation $x [expr {round($y + ($y < $spine_y ? 4.0 : -4.0) * $dbu)}]
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    $iterm connect $net
    [$driver findITerm A] connect [[$best findITerm Y] getNet]
    dict set taps $iterm [list $driver $best]
    puts [format "clock: %s driven by %s from %s (estimated error %.1f ps)" [$slice getName] [$driver getName] [$best getName] $best_error]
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
    feed_from $driver $best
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

# ------------------------------------------------------ port register leaves
# Sign-off holds the registers on port paths within 5% of the period of the
# mean register latency, and the tree clocked those at the die ends 100 to
# 150 ps late. Each leaf that clocks port registers or a reset synchronizer
# and misses the mean by more than 25 ps is fed from the trunk buffer that
# comes nearest, first at 0.5 ps/um and then at its own measured feed, for
# up to four rounds.
set by_name {}
foreach inst [$block getInsts] { dict set by_name [string map {\\ ""} [$inst getName]] $inst }
set functional_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name in [list $clock_port $apb_port core_rst_n apb_rst_n]} continue
    lappend functional_inputs $port
}
set clock_pin_of {}
foreach pin [all_registers -clock $clock_port -clock_pins] { dict set clock_pin_of [get_full_name $pin] $pin }
set port_pins {}
foreach path [find_timing_paths -from $functional_inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
    lappend port_pins [$path pin]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend port_pins [[[$path path] start_path] pin]
}
set port_registers {}
foreach pin $port_pins {
    set name [get_full_name $pin]
    set split [string last / $name]
    if {$split < 0} continue
    set cell [string range $name 0 [expr {$split - 1}]]
    if {![dict exists $by_name $cell]} continue
    if {[dict exists $clock_pin_of $cell/CLK]} { dict set port_registers [dict get $by_name $cell] [dict get $clock_pin_of $cell/CLK] }
}
dict for {cell inst} $by_name {
    if {[string match u_core_reset_sync/* $cell] && [dict exists $clock_pin_of $cell/CLK]} {
        dict set port_registers $inst [dict get $clock_pin_of $cell/CLK]
    }
}
puts "clock: [dict size $port_registers] port and reset registers"

proc port_leaves {} {
    set leaves {}
    dict for {inst pin} $::port_registers {
        set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {![string match clkbuf_leaf_*${::clock_port}* [$driver getName]]} continue
        dict lappend leaves $driver [get_property $pin arrival_max_rise]
    }
    return $leaves
}

# The feed rate of a moved leaf is measured from its tap, since repair puts
# buffers on the new feed.
set leaf_taps {}
proc retap_port_leaves {per_um} {
    estimate_parasitics -placement
    set register_latency [mean_latency $::clock_port]
    set moved 0
    dict for {leaf arrivals} [port_leaves] {
        set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $register_latency}]
        if {abs($offset) <= 25.0} continue
        set input [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
        set source [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        lassign [$leaf getLocation] x y
        set rate $per_um
        if {[dict exists $::leaf_taps $leaf]} {
            set tap [dict get $::leaf_taps $leaf]
            lassign [$tap getLocation] tx ty
            set distance [expr {max(1.0, (abs($tx - $x) + abs($ty - $y)) / double($::dbu))}]
            set rate [expr {max(0.1, ($input - [get_property [get_pins [$tap getName]/Y] arrival_max_rise]) / $distance)}]
        }
        lassign [nearest_tap $x $y $rate [expr {$input - $offset}]] best best_error
        if {[dict exists $::leaf_taps $leaf] && [dict get $::leaf_taps $leaf] eq $best} continue
        if {$best eq $source} continue

        # A buffer beside the tap drives the new feed, so that its wire does
        # not slow the trunk below the tap (the latency balancer's delay
        # chains carry a few fF each).
        set buffer [odb::dbInst_create $::block [$::db findMaster $::leaf_feed_buffer] port_clock_buffer_${::retap_pass}_[$leaf getName]]
        $buffer setLocation {*}[$best getLocation]
        $buffer setPlacementStatus PLACED
        set feed [odb::dbNet_create $::block port_clock_feed_${::retap_pass}_[$leaf getName]]
        $feed setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm Y] getNet]
        [$buffer findITerm Y] connect $feed
        feed_from $leaf $buffer
        dict set ::leaf_taps $leaf $best
        puts [format "clock: %s clocks %d port registers %.1f ps off the mean, fed from %s at %.2f ps/um (estimated error %.1f ps)" \
            [$leaf getName] [llength $arrivals] $offset [$best getName] $rate $best_error]
        incr moved
    }
    if {$moved} {
        estimate_parasitics -placement
        repair_clock_nets
        adopt_into_regions
        detailed_placement -max_displacement $::legal_displacement
    }
    return $moved
}
set leaf_feed_buffer BUFx12f_ASAP7_75t_L
for {set retap_pass 0} {$retap_pass < 4} {incr retap_pass} {
    if {![retap_port_leaves 0.5]} break
}
global_connect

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
set port_latencies [lsort -real [lmap pin [dict values $port_registers] { get_property $pin arrival_max_rise }]]
set port_spread [format "clock: %d port and reset registers from %.1f to %.1f ps against the mean of %.1f ps" \
    [llength $port_latencies] [lindex $port_latencies 0] [lindex $port_latencies end] $register_latency]
puts $port_spread
set fh [open $out/reports/4_cts.skew.rpt a]
puts $fh "\n$spread"
puts $fh $port_spread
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
