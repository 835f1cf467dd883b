# =============================================================================
# eco.tcl : timing and slew repair on the routed database
# =============================================================================

source flow/lib/open.tcl
source flow/lib/extract.tcl

# A first round repairs the routed database, and a second one the hold that
# the first round's new wires and split clock leaves leave behind.
set eco_in  $::env(FLOW_ECO_IN)
set eco_out $::env(FLOW_ECO_OUT)
load_stage $eco_in
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $rc_tcl
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------ routed timing
read_routed $out/$eco_in.spef {ss ff}
report_stage ${eco_out}_before

# --------------------------------------------------------- cells before ECO
# Every cell that is already placed is locked, so that legalization moves
# only the cells that repair adds.
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# ---------------------------------------------------------- global routing
# The guides are not stored in the database, so the routed placement is
# routed globally again before the incremental session opens.
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
global_route
global_route -start_incremental
set rerouted {}

# ------------------------------------------------------------- port buffers
# An output port whose net also feeds logic, or is driven by a gate, gets a
# buffer of its own beside the pin (the scan outputs are stitched straight
# to their last flop, whose output also feeds the next stage).
set port_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set core [$block getCoreArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] || !([string match BUF* [$master getName]] || [$master isSequential])} { set logic 1 }
    }
    if {!$logic} continue
    # The port keeps its own net, whose name the netlist writes as the port's
    # bit. The logic moves to a new net ahead of the buffer.
    set name [string map {[ _ ] ""} [$bterm getName]]
    set logic_net [odb::dbNet_create $block port_source_$name]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $logic_net
    }
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max([$box yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: port buffer on [$bterm getName]"
}

# --------------------------------------------------------- clock leaf split
# A leaf whose far sinks see more than the slew limit is split along its
# longer side, the far half going to a copy of the leaf buffer fed from the
# same parent net. The limit at the slow corner keeps the typical corner
# under sign-off's 60 ps.
set clock_slew_limit 50.0
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set leaf_net [[$inst findITerm Y] getNet]
    set sinks {}
    set worst 0.0
    set worst_sink NULL
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks $iterm
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_sink $iterm
        }
    }
    if {$worst <= $clock_slew_limit} continue
    set xs [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [$iterm getAvgXY] $axis] }]]
    # The half that moves is the one that holds the worst sink. (Run 14: the
    # upper half of leaf 146 moved, and the lower half, with a bank's clock
    # pin and the far read registers, kept 61.2 ps at TT on the first buffer.)
    set half [expr {[llength $ordered] / 2}]
    set lower [lmap pair [lrange $ordered 0 [expr {$half - 1}]] { lindex $pair 0 }]
    if {$worst_sink in $lower} {
        set far $lower
    } else {
        set far [lmap pair [lrange $ordered $half end] { lindex $pair 0 }]
    }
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

# ------------------------------------------------------------ data net split
# The rounds repair setup and hold only, and a data net that the router laid
# longer than placement estimated can leave its far loads over the 320 ps
# slew limit, which a larger driver does not mend. Each net with a load over
# data_slew_limit is split as a clock leaf is, its loads ordered along the
# longer side of their box and the half with the worst load moved to a copy
# of the driver, fed from the same inputs. Only buffers and inverters are
# split, whose copy adds one load to the net before.
set data_slew_limit 304
set_max_transition $data_slew_limit [current_design]
report_check_types -max_slew -violators > $out/reports/${eco_out}_slew.rpt
set_max_transition 320 [current_design]
set slew_nets [dict create]
set fh [open $out/reports/${eco_out}_slew.rpt]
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
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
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
    lappend rerouted $net
    puts [format "eco: %s (%s) split, %d of %d loads moved, worst slew %.1f ps" [$inst getName] [$master getName] \
        [llength $far] [llength $loads] $worst]
}

# ---------------------------------------------------------- timing repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------- touched nets
# The wires of every net on a new or resized cell are taken up, so that the
# router lays them again to the cells' new pins.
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
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $added cells added, $resized resized, [dict size $touched] nets to route again"
global_route -end_incremental

# ------------------------------------------------------------ detailed route
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. That net's wire is taken up as well and the
# route is run again.
set log_file $out/logs/$eco_out.log
set route_attempts 0
while {[catch {detailed_route -output_drc $out/reports/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    incr route_attempts
    set fh [open $log_file]
    set text [read $fh]
    close $fh
    set pins [dict create]
    foreach {line pin} [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} $text] { dict set pins $pin 1 }
    set cleared 0
    foreach pin [dict keys $pins] {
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
    puts "eco: detailed route stopped ($message), wires of $cleared nets at pins without access taken up"
    if {$cleared == 0 || $route_attempts >= 4} { error "eco: detailed route failed: $message" }
}
save_stage ${eco_out}_droute

# --------------------------------------------------------------------- fill
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage $eco_out
