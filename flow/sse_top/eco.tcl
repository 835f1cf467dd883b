# =============================================================================
# eco.tcl : sse_top repair on the routed database
# =============================================================================

source flow/lib/open.tcl
source flow/lib/extract.tcl
source flow/sse_top/port_buffers.tcl
source flow/sse_top/electrical.tcl
source flow/sse_top/edge_fix.tcl
read_slice_views

set eco_in  $::env(FLOW_ECO_IN)
set eco_out $::env(FLOW_ECO_OUT)
set resume  [expr {[info exists ::env(FLOW_ECO_RESUME)] && $::env(FLOW_ECO_RESUME)}]
set route_only [expr {[info exists ::env(FLOW_ECO_ROUTE_ONLY)] && $::env(FLOW_ECO_ROUTE_ONLY)}]
set data_only [expr {[info exists ::env(FLOW_ECO_DATA_ONLY)] && $::env(FLOW_ECO_DATA_ONLY)}]
set unskew [expr {[info exists ::env(FLOW_ECO_UNSKEW)] && $::env(FLOW_ECO_UNSKEW)}]
set db      [ord::get_db]

proc routing_layers {} {
    set_routing_layers -signal $::min_layer-$::guide_layer -clock $::min_clock_layer-$::guide_layer
    set_global_routing_layer_adjustment $::min_layer-$::max_layer $::layer_adjustment
    set_global_routing_layer_adjustment $::guide_layer 1.0
}

# The wires of a pin that the detailed router found no access point for
# are taken up, so that it lays them again.
proc clear_pins {pins} {
    set block [ord::get_db_block]
    set cleared 0
    foreach pin $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]] }
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# ECO settings
# The port budgets count from the register nearest the mean clock arrival,
# which the skew stages can move by about 10 ps (run top_17), so the skew
# target keeps a margin above zero.
set skew_buffer       BUFx4f_ASAP7_75t_L
set skew_target       8.0
set skew_max_stages   4
set skew_out_margin   20.0
set skew_hold_margin  8.0
set skew_index        0
set port_slew_trigger 270.0

# An output port buffer whose input sees a slew near the limit on the routed
# parasitics gets a repeater halfway along its net. (Run top_16: the read
# data's drivers stand in the central block, 186 um below their port
# buffers, and repair, which sees the placement's straight estimate and not
# the routed wire, left 454.8 ps at port_buffer_apb_prdata_0/A.)
proc port_repeaters {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::port_buffer]
    set added  0
    foreach inst [$block getInsts] {
        if {![string match port_buffer_* [$inst getName]]} continue
        set input [$inst findITerm A]
        set net [$input getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set slew [get_property [get_pins [$inst getName]/A] slew_max]
        if {$slew <= $::port_slew_trigger} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] - dx dy
        lassign [$input getAvgXY] - lx ly
        set name port_repeater_[string range [$inst getName] 12 end]
        set repeater [odb::dbInst_create $block $master $name]
        set mid_net [odb::dbNet_create $block ${name}_net]
        [$repeater findITerm A] connect $net
        $input disconnect
        $input connect $mid_net
        [$repeater findITerm Y] connect $mid_net
        $repeater setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
        $repeater setPlacementStatus PLACED
        lappend ::rerouted $net
        incr added
        puts [format "eco: %s halfway along %s (%.1f ps at %s/A)" $name [$net getName] $slew [$inst getName]]
    }
    puts "eco: $added port repeaters"
}

# Slack of the worst path through a pin, in ps (inf when none is timed)
proc path_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} { return inf }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# A register that meets a port, directly or through a port buffer
proc is_port_register {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isClocked] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach other [$net getITerms] {
            if {[string match port_buffer_* [[$other getInst] getName]]} { return 1 }
        }
    }
    return 0
}

# Skew stages come off the registers on port paths whose clock stands
# further than unskew_limit after the mean arrival at some corner, the stage
# nearest the register first, as sign-off measures it (sdc.tcl's midpoint of
# early and late). (Run 15: sign-off's port skew limit is 5% of the period,
# 50.9 ps; u_queue.fill[1] stood 208.9 ps after the mean at SS, behind
# stages that useful skew had put there, since its own port-register test
# sees only a port or port buffer on the register's own nets.) A register on
# a port path is one that a path from a core_clk input port ends on, or that
# starts a path to an output port.
set unskew_limit 45.0
proc port_register_names {} {
    set registers [dict create]
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {[string match *_clk $name] || [string match *rst_n $name] || [string match scan_* $name]} continue
        if {[get_property $port direction] ne "input"} continue
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            if {[string first / $pin] > 0} { dict set registers [string range $pin 0 [expr {[string last / $pin] - 1}]] 1 }
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path startpoint]]
        if {[string first / $pin] > 0} { dict set registers [string range $pin 0 [expr {[string last / $pin] - 1}]] 1 }
    }
    return [dict keys $registers]
}

proc unskew_port_registers {} {
    set block [ord::get_db_block]
    lassign [::clock_arrival::measure core_clk] - - means
    set removed 0
    set moved 0
    foreach name [port_register_names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} continue
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set count 0
        while {1} {
            set pin [get_pins $name/CLK]
            # The arrivals are read from the timing graph, which is brought up
            # to date only by a timing query: without one, each stage taken
            # off was judged on the arrival before the first (run 15's
            # experiment round took every stage off the 20 registers, 87 in
            # all, and left u_queue.fill[4] -45.7 ps short).
            sta::worst_slack_cmd max
            set off 0.0
            # Registers of apb_clk are no concern of the core_clk mean
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals core_clk]} break
            dict for {corner time} [dict get $arrivals core_clk] {
                set off [expr {max($off, [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]])}]
            }
            if {$off <= $::unskew_limit} break
            set net [$clock_iterm getNet]
            set driver NULL
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq "NULL" || ![string match skew_buffer_* [[$driver getInst] getName]]} break
            if {[llength [$net getITerms]] != 2} break
            set buffer [$driver getInst]
            set in_net [[$buffer findITerm A] getNet]
            $clock_iterm disconnect
            $clock_iterm connect $in_net
            odb::dbInst_destroy $buffer
            # A net taken out leaves the list of nets to route again
            set ::rerouted [lsearch -all -inline -not -exact $::rerouted $net]
            odb::dbNet_destroy $net
            lappend ::rerouted $in_net
            incr count
            incr removed
        }
        if {$count} {
            incr moved
            puts [format "eco: unskew %s, %d stage(s) taken off, %.1f ps after the mean" $name $count $off]
        } elseif {$off > $::unskew_limit} {
            puts [format "eco: unskew %s left %.1f ps after the mean, behind no skew stage" $name $off]
        }
    }
    puts "eco: unskew took $removed skew buffers off $moved port registers"
}

# Port registers whose leaves are fed over long wires stand after the mean
# clock arrival at every corner, and further at the fast corners, where
# wire delay shrinks less than cell delay (run 22's sign-off: the cand_data
# registers 53.5 ps after the mean at SS, 60.7 at TT and 63.0 at FF, against
# 50.9; their leaves hung on feeds of 150 to 320 um from taps 146 to 237 ps
# ahead of the mean, with repair buffers on them; cand_data[44] on a split
# leaf 116 um from its other sinks, 63.7 ps of clock slew at TT). The fifth
# round gives such leaves a hub: a feed buffer beside a tap of the same
# tree, ahead of every clock gate, a wire to the leaves' mean position,
# delay cells and a hub driver there, so that the feed is mostly cells and
# tracks the mean across corners. A leaf joins when every register that it
# clocks is a port register and it lies within hub_radius of the leaf with
# the most late registers; a late port register on another leaf within
# hub_move_limit of a joining leaf moves to it. Delay cells are added one at
# a time while the hub's port registers stand earlier than hub_aim at SS,
# with the new wires' capacitance estimated from their span (the routed
# parasitics hold no wire for them). The feeds left without a load are
# taken out up to the trunk.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

# The clock arrival of a register's clock pin against the mean, in ps, for
# each corner, as sign-off measures it (sdc.tcl's midpoint of early and late)
proc clock_offsets {inst means} {
    set pin [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} [$inst getName]]]/CLK]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals core_clk]} { return {} }
    set offsets {}
    dict for {corner time} [dict get $arrivals core_clk] {
        dict set offsets $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
    return $offsets
}

proc mean_of {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Wire capacitance of a new net, before it is routed: the routed feeds of
# the top's port leaves carry about 0.23 fF per um of their Manhattan span
proc estimate_net_load {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set_load [expr {$::hub_wire_cap * $span}] [get_nets [string map {[ \\[ ] \\]} [string map {\\ ""} [$net getName]]]]
}

# Buffers removed from a feed that has lost its last load, up to the trunk
proc drop_dead_feed {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set feeder [[lindex [$net getITerms] 0] getInst]
        set name [$feeder getName]
        if {![string match BUF* [[$feeder getMaster] getName]]} break
        if {!([string match wire* $name] || [string match port_clock_buffer_* $name] || [string match hub_* $name])} break
        set upstream [[$feeder findITerm A] getNet]
        set ::rerouted [lsearch -all -inline -not -exact $::rerouted $net]
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $net
        puts "eco: hub: $name removed from a feed without load"
        set net $upstream
    }
    if {$net ne "NULL"} { lappend ::rerouted $net }
}

set hub_limit       30.0
set hub_radius      80.0
set hub_move_limit  30.0
set hub_aim         15.0
set hub_wire_cap    0.23
set hub_feed_buffer BUFx12f_ASAP7_75t_L
set hub_delay_cell  BUFx16f_ASAP7_75t_L
set hub_driver      BUFx16f_ASAP7_75t_L
set hub_max_delays  8

proc hub_port_leaves {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [::clock_arrival::measure core_clk] - - means
    puts "eco: hub: mean register clock arrival [dict map {c t} $means {format %.1f [sta::time_sta_ui $t]}] ps"

    # ------------------------------------------------- late port registers
    set port_registers {}
    foreach name [port_register_names] {
        set inst [find_inst $name]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
        lappend port_registers $inst
    }
    set late {}
    set leaf_of {}
    set late_offsets {}
    sta::worst_slack_cmd max
    foreach inst $port_registers {
        set offsets [clock_offsets $inst $means]
        if {![llength $offsets]} continue
        set worst [tcl::mathfunc::max {*}[dict values $offsets]]
        if {$worst <= $::hub_limit} continue
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![string match clkbuf_leaf_*core_clk* [$leaf getName]]} {
            puts [format "eco: hub: %s %.1f ps late behind %s, not a leaf: left" [$inst getName] $worst [$leaf getName]]
            continue
        }
        lappend late $inst
        lappend late_offsets [dict get $offsets ss]
        dict set leaf_of $inst $leaf
    }
    if {![llength $late]} { puts "eco: hub: no port register more than $::hub_limit ps late"; return 0 }

    # A leaf joins the hub when every register that it clocks is a port
    # register. A late port register on a leaf that also clocks others
    # moves to the nearest leaf that joins.
    # Buffers on a leaf (skew stages, the tree's dummy loads) do not count.
    # One hub serves the leaves within hub_radius of the leaf with the most
    # late registers.
    set candidates {}
    set count_of [dict create]
    foreach inst $late { dict incr count_of [dict get $leaf_of $inst] }
    foreach leaf [dict keys $count_of] {
        set all_port 1
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            if {[string match BUF* [[$sink getMaster] getName]] || [string match clkload* [$sink getName]]} continue
            if {[lsearch -exact $port_registers $sink] < 0} { set all_port 0 }
        }
        if {$all_port} { lappend candidates $leaf }
    }
    if {![llength $candidates]} { puts "eco: hub: no leaf with late registers clocks port registers alone"; return 0 }
    set ::hub_counts $count_of
    set seed [lindex [lsort -decreasing -command {apply {{a b} {
        expr {[dict get $::hub_counts $a] - [dict get $::hub_counts $b]}
    }}} $candidates] 0]
    lassign [$seed getLocation] seed_x seed_y
    set hubbed {}
    foreach leaf $candidates {
        lassign [$leaf getLocation] x y
        if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $::hub_radius} { lappend hubbed $leaf }
    }
    foreach inst $late {
        set leaf [dict get $leaf_of $inst]
        if {$leaf in $hubbed} continue
        lassign [$inst getLocation] x y
        set best ""
        set best_distance inf
        foreach other $hubbed {
            lassign [$other getLocation] ox oy
            set distance [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $other }
        }
        if {$best_distance > $::hub_move_limit} {
            puts [format "eco: hub: %s late on %s, %.1f um from the nearest hub leaf: left" [$inst getName] [$leaf getName] $best_distance]
            continue
        }
        set clock_iterm [$inst findITerm CLK]
        set old [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect [[$best findITerm Y] getNet]
        lappend ::rerouted $old [[$best findITerm Y] getNet]
        puts [format "eco: hub: %s moved from %s to %s, %.1f um away" [$inst getName] [$leaf getName] [$best getName] $best_distance]
    }

    # ------------------------------------------------------------ the tap
    # The hub stands at the mean of its leaves. Its tap is the clock buffer
    # of the same tree, ahead of every clock gate, nearest the hub whose
    # arrival leaves the feed at least one delay cell to take up.
    set sum_x 0
    set sum_y 0
    foreach leaf $hubbed {
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set hub_x [expr {$sum_x / [llength $hubbed]}]
    set hub_y [expr {$sum_y / [llength $hubbed]}]
    set leaf_inputs {}
    foreach leaf $hubbed {
        lappend leaf_inputs [get_property [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} [$leaf getName]]]/A] arrival_max_rise]
    }
    # The leaves' inputs are to come earlier by what the late registers
    # stand after the aim; the tap leaves room for the feed buffer, the
    # hub driver and one delay cell (about 65 ps at SS)
    set target_input [expr {[mean_of $leaf_inputs] - ([mean_of $late_offsets] - $::hub_aim)}]
    set tap ""
    set tap_distance inf
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {!([string match clkbuf_*core_clk* $name] || [string match delaybuf_*core_clk $name])} continue
        if {[string match *core_clk_regs* $name] && [string match clkbuf_leaf_* $name]} continue
        if {$inst in $hubbed} continue
        set arrival [get_property [get_pins [string map {[ \\[ ] \\]} $name]/Y] arrival_max_rise]
        if {$arrival > $target_input - 65.0} continue
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $hub_x) + abs($y - $hub_y)) / double($dbu)}]
        if {$distance < $tap_distance} { set tap_distance $distance; set tap $inst }
    }
    if {$tap eq ""} { puts "eco: hub: no tap found"; return 0 }
    puts [format "eco: hub: %d leaves at (%.1f, %.1f) um, tapped from %s %.1f um away" [llength $hubbed] \
        [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}] [$tap getName] $tap_distance]

    # --------------------------------------------------------- the feed
    # tap -> feed buffer beside the tap -> wire -> hub driver at the hub ->
    # leaves; delay cells go in between the wire and the driver, one at a
    # time, while the hub's port registers stand earlier than hub_aim at SS.
    proc new_cell {master name x y} {
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        return $inst
    }
    proc new_net {name} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType CLOCK
        return $net
    }
    lassign [$tap getLocation] tx ty
    set feed   [new_cell $::hub_feed_buffer hub_feed_buffer $tx $ty]
    set driver [new_cell $::hub_driver hub_driver $hub_x $hub_y]
    set tap_net [[$tap findITerm Y] getNet]
    [$feed findITerm A] connect $tap_net
    set feed_net [new_net hub_feed]
    [$feed findITerm Y] connect $feed_net
    [$driver findITerm A] connect $feed_net
    set hub_net [new_net hub_net]
    [$driver findITerm Y] connect $hub_net
    lappend ::rerouted $tap_net $feed_net $hub_net
    set old_feeds {}
    foreach leaf $hubbed {
        set input [$leaf findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $hub_net
        if {[lsearch -exact $old_feeds $old] < 0} { lappend old_feeds $old }
    }
    foreach net $old_feeds { drop_dead_feed $net }
    estimate_net_load $feed_net
    estimate_net_load $hub_net

    set hub_registers {}
    foreach leaf $hubbed {
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            set sink [$iterm getInst]
            if {[lsearch -exact $port_registers $sink] >= 0} { lappend hub_registers $sink }
        }
    }
    proc hub_offsets {registers means} {
        sta::worst_slack_cmd max
        set by_corner {}
        foreach inst $registers {
            dict for {corner offset} [clock_offsets $inst $means] { dict lappend by_corner $corner $offset }
        }
        return [dict map {corner values} $by_corner { list [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] }]
    }
    set delays 0
    set offsets [hub_offsets $hub_registers $means]
    puts [format "eco: hub: %d port registers, no delay cell: %s" [llength $hub_registers] $offsets]
    set chain_net $feed_net
    while {$delays < $::hub_max_delays && [lindex [dict get $offsets ss] 0] < $::hub_aim} {
        set cell [new_cell $::hub_delay_cell hub_delay_$delays $hub_x $hub_y]
        set net [new_net hub_delay_net_$delays]
        [$driver findITerm A] disconnect
        [$cell findITerm A] connect $chain_net
        [$cell findITerm Y] connect $net
        [$driver findITerm A] connect $net
        lappend ::rerouted $net
        set last_net $chain_net
        set chain_net $net
        incr delays
        set before [lindex [dict get $offsets ss] 0]
        set offsets [hub_offsets $hub_registers $means]
        set after [lindex [dict get $offsets ss] 0]
        puts [format "eco: hub: delay cell %d: %s" $delays $offsets]
        # The cell that overshoots the aim by more than the one before
        # fell short of it goes again
        if {$after > $::hub_aim && $after - $::hub_aim > $::hub_aim - $before} {
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $last_net
            odb::dbInst_destroy $cell
            set ::rerouted [lsearch -all -inline -not -exact $::rerouted $net]
            odb::dbNet_destroy $net
            set chain_net $last_net
            incr delays -1
            set offsets [hub_offsets $hub_registers $means]
            puts [format "eco: hub: delay cell %d taken off again: %s" [expr {$delays + 1}] $offsets]
            break
        }
    }
    puts [format "eco: hub: %d delay cells; port registers on the hub at %s ps against the mean" $delays $offsets]
    return 1
}

# A data net that the router laid longer than placement estimated can leave
# its far loads over the 320 ps slew limit, which a faster driver does not
# mend (run 22: net598, the 63 loads of the BUFx24 wire598, 0.359 ns at
# sign-off's FF, 0.356 ns with the driver's SLVT twin). Each net with a load
# over the limit itself is split as the slice's rounds split one: its
# loads are ordered along the longer side of their box, and the half with
# the worst load goes to a copy of the driver fed from the same inputs.
# Only buffers and inverters are split, whose copy adds one load to the
# net before. Nets within 5% below the limit are left to the fix stage's
# driver swaps, since that added load can be far out (run 22: load_slew454
# at 318.6 ps, split, left its copy's input at 326.5 ps).
set data_slew_limit 320
proc split_slow_data_nets {} {
    set block [ord::get_db_block]
    set report $::out/reports/${::eco_out}_slew.rpt
    set_max_transition $::data_slew_limit [current_design]
    report_check_types -max_slew -violators > $report
    set_max_transition 320 [current_design]
    set slew_nets [dict create]
    set fh [open $report]
    foreach line [split [read $fh] \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} continue
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {$iterm eq "NULL"} { error "eco: no pin $pin" }
        set net [$iterm getNet]
        if {[$net getSigType] ne "CLOCK"} { dict set slew_nets [$net getName] $net }
    }
    close $fh
    foreach net [dict values $slew_nets] {
        set driver NULL
        set loads {}
        set worst 0.0
        set worst_load NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_load $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] < 2 || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            puts [format "eco: net %s over the slew limit (%.1f ps) has no buffer or inverter driver: left" [$net getName] $worst]
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
        set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set ordered [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [$iterm getAvgXY] $axis] }]]
        set half [expr {[llength $ordered] / 2}]
        set lower [lmap pair [lrange $ordered 0 [expr {$half - 1}]] { lindex $pair 0 }]
        if {$worst_load in $lower} {
            set far $lower
        } else {
            set far [lmap pair [lrange $ordered $half end] { lindex $pair 0 }]
        }
        set suffix _split
        while {[$block findInst [$inst getName]$suffix] ne "NULL"} { append suffix _split }
        set split_net [odb::dbNet_create $block [$net getName]$suffix]
        set split [odb::dbInst_create $block $master [$inst getName]$suffix]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { [$split findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
        }
        [$split findITerm [[$driver getMTerm] getName]] connect $split_net
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [$iterm getAvgXY] - x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $split_net
        }
        $split setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $split setPlacementStatus PLACED
        lappend ::rerouted $net
        puts [format "eco: %s (%s) split, %d of %d loads moved, worst slew %.1f ps" [$inst getName] [$master getName] \
            [llength $far] [llength $loads] $worst]
    }
}

proc useful_skew {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::skew_buffer]
    set moved  0
    set stages 0
    set rows {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $::skew_target] {
        lappend rows [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $rows {
        set inst_name [file dirname $endpoint]
        if {$inst_name eq "."} continue
        set inst [$block findInst $inst_name]
        # The database keeps a bus bit's brackets escaped
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
        if {[is_port_register $inst]} continue
        # A clock gate's clock would carry every register behind it, whose
        # paths and port skew this loop does not weigh (top_18: the sample
        # gate, whose registers take the front-end ports)
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        # Nor the register that the port budgets count from
        if {[lsearch -exact [array names ::clock_arrival::chosen] "core_clk,$inst_name/CLK"] >= 0} continue
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set clock_pin [get_pins $inst_name/CLK]
        lassign [$inst getLocation] x y
        set added 0
        while {$added < $::skew_max_stages} {
            set slack_in [path_slack -to $endpoint -path_delay max]
            if {$slack_in >= $::skew_target} break
            set slack_out [path_slack -from $clock_pin -path_delay max]
            set hold_in   [path_slack -to $endpoint -path_delay min -corner ff]
            set net [$clock_iterm getNet]
            while {[$block findInst skew_buffer_$::skew_index] ne "NULL"} { incr ::skew_index }
            set buffer [odb::dbInst_create $block $master skew_buffer_$::skew_index]
            set out_net [odb::dbNet_create $block skew_net_$::skew_index]
            $out_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out_net
            $clock_iterm disconnect
            $clock_iterm connect $out_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set new_out  [path_slack -from $clock_pin -path_delay max]
            set new_hold [path_slack -to $endpoint -path_delay min -corner ff]
            if {$new_out < $::skew_out_margin || $new_hold < $::skew_hold_margin} {
                # The stage costs more than the register can give: it goes again
                $clock_iterm disconnect
                $clock_iterm connect $net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $out_net
                break
            }
            lappend ::rerouted $net
            incr added
            incr stages
        }
        if {$added} {
            incr moved
            puts [format "eco: skew %s behind %d stage(s), setup %.1f ps, launched paths %.1f ps, hold %.1f ps" \
                $inst_name $added [path_slack -to $endpoint -path_delay max] \
                [path_slack -from $clock_pin -path_delay max] [path_slack -to $endpoint -path_delay min -corner ff]]
        }
    }
    puts "eco: useful skew on $moved registers, $stages clock buffers"
}

if {!$resume} {
    load_stage $eco_in
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_dont_use $dont_use
    source $rc_tcl
    set block [ord::get_db_block]

    # ---------------------------------------------------------- routed timing
    # A stage that changed no signal wire (the grid patch) reads the
    # parasitics of the stage before it
    set eco_spef [expr {[info exists ::env(FLOW_ECO_SPEF)] ? $::env(FLOW_ECO_SPEF) : "$out/$eco_in.spef"}]
    read_routed $eco_spef {ss ff}
    report_stage ${eco_out}_before
    report_electrical ${eco_out}_before

    # ------------------------------------------------------- cells before ECO
    # Every placed cell is locked, so that legalization moves only the cells
    # that repair adds or resizes.
    remove_fillers
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }

    # ------------------------------------------------- slice-edge blockages
    # A top wire that the router left shorted to a slice's blockage ran in
    # the strip that the slice abstract leaves free along its side edges,
    # dropping from M7 over the slice onto M6 at the blockage's edge (runs
    # top_16 and top_17: M6 at 1 um inside slices a1_r1 and a2_r1). Closing
    # only M6 there after global routing left the guides through it (top_17,
    # round 5_7_eco: the net was laid into the blockage again). The strip is
    # closed on the marker's layer and the one above, for 15 um above and
    # below the short, before global routing, so that the guides avoid it;
    # the blockages are taken out again before the database is saved.
    set slice_edge_blocks {}
    if {[info exists ::env(FLOW_ECO_DRC)]} {
        set fh [open $::env(FLOW_ECO_DRC)]
        set drc_report [read $fh]
        close $fh
        set dbu [$block getDbUnitsPerMicron]
        set tech [ord::get_db_tech]
        foreach {- slice_name net_name x1 y1 x2 y2 layer_name} [regexp -all -inline \
                {srcs: inst:(u_slice_\S+) net:(\S+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $drc_report] {
            set slice [[$block findInst $slice_name] getBBox]
            set layer [$tech findLayer $layer_name]
            set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
            set x1 [expr {round($x1 * $dbu)}]
            set x2 [expr {round($x2 * $dbu)}]
            set low  [expr {max([$slice yMin], round($y1 * $dbu) - 15 * $dbu)}]
            set high [expr {min([$slice yMax], round($y2 * $dbu) + 15 * $dbu)}]
            if {[$slice xMax] - $x2 < [expr {$x1 - [$slice xMin]}]} {
                set left  [expr {$x1 - $dbu}]
                set right [$slice xMax]
            } else {
                set left  [$slice xMin]
                set right [expr {$x2 + $dbu}]
            }
            foreach closed [list $layer $above] {
                lappend slice_edge_blocks [odb::dbObstruction_create $block $closed $left $low $right $high]
                puts [format "eco: %s closed on %s from %.3f to %.3f um, %.3f to %.3f um, for net %s" \
                    $slice_name [$closed getName] [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
                    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $net_name]
            }
        }
    }

    # -------------------------------------------------------- global routing
    # The guides are not stored in the database, so the routed placement is
    # routed globally again before the incremental session opens.
    routing_layers
    add_edge_keepouts
    global_route
    global_route -start_incremental
    set rerouted {}

    # A round with FLOW_ECO_ROUTE_ONLY=1 only lays again the nets that the
    # detailed route before it left with a violation, and repairs nothing.
    if {!$route_only} {
        # A round with FLOW_ECO_DATA_ONLY=1 leaves the clock tree as it stands
        # and repairs data paths only. The clock edits below (leaf split and
        # skew stages) add nets that the routed parasitics do not hold, so
        # repair in the same round times them on wire-load estimates and not
        # the routed wire (run 15, round 5_4_eco: u_combiner.u_sort.ahead[5]
        # behind a split leaf fed over a long wire and five skew stages,
        # clocked 133 ps after its launch register; repair saw its hold met,
        # the routed database read -57.5 ps at FF, with +114 ps of setup).
        # A round on the routed parasitics with no clock edit sees them.
        if {!$data_only} {
            # ------------------------------------------------------- clock leaf split
            # A leaf whose far sinks see more than the slew aim is split along its
            # longer side, the far half going to a copy of the leaf buffer fed from
            # the same parent net.
            foreach inst [$block getInsts] {
                if {![string match clkbuf_leaf_* [$inst getName]] && ![string match clkbuf_*__f_* [$inst getName]]} continue
                set leaf_net [[$inst findITerm Y] getNet]
                set sinks {}
                set worst 0.0
                foreach iterm [$leaf_net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    lappend sinks $iterm
                    set pin [get_pins [$iterm getName]]
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
                if {$worst <= $clock_slew_limit || [llength $sinks] < 2} continue
                # The sinks farthest from the leaf buffer go to the copy. (Ordered
                # along the sinks' longer side instead, a leaf that stands past its
                # sinks kept its farthest one: u_queue.write_pointer[1], 111 um from
                # its leaf, still saw 109 ps at sign-off of run top_16.)
                lassign [[$inst findITerm Y] getAvgXY] - drive_x drive_y
                set ordered [lsort -integer -index 1 [lmap iterm $sinks {
                    lassign [$iterm getAvgXY] - x y
                    list $iterm [expr {abs($x - $drive_x) + abs($y - $drive_y)}]
                }]]
                set far [lmap pair [lrange $ordered [expr {[llength $ordered] / 2}] end] { lindex $pair 0 }]
                set suffix _split
                while {[$block findInst [$inst getName]$suffix] ne "NULL"} { append suffix _split }
                set split_net [odb::dbNet_create $block [$leaf_net getName]$suffix]
                $split_net setSigType CLOCK
                set split [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
                [$split findITerm A] connect [[$inst findITerm A] getNet]
                [$split findITerm Y] connect $split_net
                set sum_x 0
                set sum_y 0
                foreach iterm $far {
                    lassign [$iterm getAvgXY] - x y
                    incr sum_x $x
                    incr sum_y $y
                    $iterm disconnect
                    $iterm connect $split_net
                }
                $split setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
                $split setPlacementStatus PLACED
                lappend rerouted $leaf_net
                puts [format "eco: %s split, %d of %d sinks moved, worst slew %.1f ps" [$inst getName] [llength $far] [llength $sinks] $worst]
            }
            global_connect

            # ---------------------------------------------------------- useful skew
            # A register whose setup miss comes from a capture clock earlier than
            # the launch clock (run top_16: request_count[31] captured at 597 ps
            # from a launch at 679 ps) gets its clock pin behind a short chain of
            # clock buffers beside it, one stage at a time, while the paths that it
            # launches keep skew_out_margin of setup slack at SS and the paths into
            # it keep skew_hold_margin of hold slack at FF. Port registers are left
            # on their leaves, since sign-off limits their skew.
            useful_skew
        }
        # The fifth round, the last before the fix stage, also splits slow
        # data nets
        if {$unskew} {
            unskew_port_registers
            hub_port_leaves
            split_slow_data_nets
        }
        port_repeaters
        global_connect
        # The port budgets count from the register clock pin nearest the
        # mean arrival, chosen when the SDC is read. A skew stage on that
        # register moved every budget by its delay (top_18: grant_count[30],
        # 41 ps, so that repair saw the ports 41 ps off sign-off's view).
        # The SDC is read again, as sign-off reads it, before repair.
        read_constraints
        set_propagated_clock [all_clocks]
        puts "eco: reference pins chosen so far: [lsort [array names ::clock_arrival::chosen]]"

        # --------------------------------------------------------------- repair
        # Setup repair on the routed top takes about 1.4 s an iteration, so it
        # is capped to keep the round within half an hour.
        # Only new and resized cells move in legalization. Setup's cells are
        # legalized before hold repair, whose own legalizer moves a cell no
        # more than 27 um and so cannot take one off a slice.
        proc legalize_new {} {
            foreach inst [$::block getInsts] {
                set name [$inst getName]
                if {[dict exists $::masters_before $name] && [dict get $::masters_before $name] ne [[$inst getMaster] getName]} {
                    $inst setPlacementStatus PLACED
                }
            }
            adopt_into_regions
            detailed_placement -max_displacement $::legal_displacement
        }

        repair_design
        # In a round that takes skew stages off, setup is not repaired here:
        # every move of setup repair on the cand_ready paths re-estimates
        # their nets from the incremental global route, which stopped on one
        # of them (RSZ-0074 on _17323_, "found route to 1 pins, expected 7",
        # with buffering left in and with it left out). The misses
        # that the round leaves are listed, and the fix stage mends them by
        # threshold swaps on the routed parasitics (edge_vias.tcl).
        if {$unskew} {
            foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
                puts [format "eco: setup left to the fix stage at %s, %.1f ps" \
                    [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path slack]]]
            }
        } elseif {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 600} message]} {
            # The rebuffering moves build their trees from the incremental
            # global route, which can stop on a net whose guides reach only
            # some of its pins (run 22, fourth round: RSZ-0074 on the sort's
            # _04007_ before the first move). Setup is then repaired by sizing
            # and flavour moves alone.
            if {![string match *RSZ-0074* $message]} { error $message }
            puts "eco: setup repair stopped ($message), repaired again without buffering"
            repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 600 \
                -skip_buffering -skip_buffer_removal -skip_gate_cloning
        }
        legalize_new
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

        # ---------------------------------------------------------- port buffers
        # Put in after repair, which may take out a port buffer again
        buffer_bare_ports $port_buffer
        legalize_new
        check_placement -verbose
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        }
    }

    # ---------------------------------------------------------- touched nets
    # The wires of every net on a new or resized cell are taken up, so that
    # the router lays them again to the cells' new pins.
    set touched [dict create]
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            incr added
        } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            incr resized
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net $rerouted { dict set touched [$net getName] $net }
    # Nets that the last detailed route left with a violation are laid again
    if {[info exists ::env(FLOW_ECO_DRC)]} {
        set fh [open $::env(FLOW_ECO_DRC)]
        set report [read $fh]
        close $fh
        set drc_nets 0
        foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: net $name of $::env(FLOW_ECO_DRC) not in the database" }
            if {[$net isSpecial]} continue
            dict set touched $name $net
            incr drc_nets
        }
        puts "eco: $drc_nets nets with violations in $::env(FLOW_ECO_DRC) to route again"
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $added cells added, $resized resized, [dict size $touched] nets to route again"
    global_route -end_incremental
    remove_edge_keepouts
    # The blockages are saved with the placement; a resumed session takes
    # them out by this list
    set fh [open $out/${eco_out}_blocks.txt w]
    foreach obstruction $slice_edge_blocks {
        set box [$obstruction getBBox]
        puts $fh [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    close $fh
    save_stage ${eco_out}_placed
} else {
    # A detailed route that stopped on DRT-1231 is run again in a session
    # of its own, on the saved placement with those pins' wires taken up.
    load_stage ${eco_out}_placed
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set fh [open $out/${eco_out}_access.txt]
    set pins [split [string trim [read $fh]]]
    close $fh
    puts "eco: wires of [clear_pins $pins] nets at pins without access taken up"
    set fh [open $out/${eco_out}_blocks.txt]
    set saved_blocks [split [string trim [read $fh]] \n]
    close $fh
    set slice_edge_blocks {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$key in $saved_blocks} { lappend slice_edge_blocks $obstruction }
    }
    if {[llength $slice_edge_blocks] != [llength $saved_blocks]} {
        error "eco: [llength $slice_edge_blocks] of [llength $saved_blocks] slice-edge blockages found on resuming"
    }
    routing_layers
    add_edge_keepouts
    global_route
    remove_edge_keepouts
}

# ------------------------------------------------------------ detailed route
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
if {[catch {detailed_route -output_drc $out/reports/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    set fh [open $out/$eco_out.log]
    set text [read $fh]
    close $fh
    # A resumed session keeps the pins of the sessions before it
    set found [dict create]
    if {$resume} { foreach pin $pins { dict set found $pin 1 } }
    set pins $found
    foreach {line pin} [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} $text] { dict set pins $pin 1 }
    set fh [open $out/${eco_out}_access.txt w]
    puts $fh [join [dict keys $pins] \n]
    close $fh
    error "eco: detailed route stopped ($message) on [dict size $pins] pins, run again with FLOW_ECO_RESUME=1"
}
if {[info exists slice_edge_blocks]} {
    foreach obstruction $slice_edge_blocks { odb::dbObstruction_destroy $obstruction }
}
save_stage ${eco_out}_droute

# ---------------------------------------------------------------------- fill
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage $eco_out

# ------------------------------------------------------------- routed timing
extract_routed $out/$eco_out.spef
read_routed $out/$eco_out.spef {ss ff}
report_stage $eco_out
report_electrical $eco_out
