# =============================================================================
# netlist.tcl : revision B arbiter patched into the routed slice
# =============================================================================

source flow/lib/open.tcl
source flow/lib/extract.tcl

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
report_loop ${eco_out}_before

# --------------------------------------------------------- cells before ECO
# Every placed cell is locked, so that legalization moves only new cells
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# ---------------------------------------------------------- netlist queries

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
    return $pins
}

# True if the logic cone of net, back to registers, holds one of the nets
proc depends_on {net targets depth} {
    set seen [dict create]
    set front [list $net]
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
        set next {}
        foreach item $front {
            if {[dict exists $targets [$item getName]]} { return 1 }
            if {[dict exists $seen [$item getName]]} continue
            dict set seen [$item getName] 1
            set source [driver $item]
            if {$source eq "NULL" || [[[$source getInst] getMaster] isSequential]} continue
            foreach iterm [signal_inputs [$source getInst]] { lappend next [$iterm getNet] }
        }
        set front $next
    }
    return 0
}

# Register pins and ports that an input pin reaches through logic
proc endpoints {start} {
    set seen [dict create]
    set ends [dict create]
    set stack [list $start]
    while {[llength $stack]} {
        set iterm [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
            continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} { lappend stack $load }
            }
            foreach bterm [[$output getNet] getBTerms] { dict set ends "port [$bterm getName]" 1 }
        }
    }
    return [dict keys $ends]
}

# ---------------------------------------------------------------- registers
set requests [dict create]
set status   [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_loop_block/g_bank\[(\d+)\]\.bank_request\[(\d+)\]\$} $name -> bank engine]} {
        dict set requests $bank $engine $inst
    } elseif {[regexp {^u_loop_block/g_engine\[(\d+)\]\.u_address_gen\.(busy|stat_request|stat_grant)\$} $name -> engine role]} {
        dict set status $engine $role $inst
    }
}
set banks   [lsort -integer [dict keys $requests]]
set engines [lsort -integer [dict keys $status]]
puts "revb: [llength $banks] banks, [llength $engines] engines"
if {[llength $engines] != 6} { error "revb: the urgent test is built for 6 engines, found [llength $engines]" }

set request_outputs [dict create]
foreach bank $banks {
    foreach engine $engines {
        set net [[[dict get $requests $bank $engine] findITerm QN] getNet]
        dict set request_outputs [$net getName] 1
    }
}

# ------------------------------------------------------------ request loads
# Each request output keeps its scan link and the pin of the engine's own
# next-request term, which ANDs the request with the bank's grant (request
# and not granted). Every other load belongs to the bank's arbiter and takes
# the eligible request.
set kept_loads  [dict create]
set moved_loads [dict create]
set held_terms  [dict create]
foreach bank $banks {
    foreach engine $engines {
        set flop [dict get $requests $bank $engine]
        set output [[$flop findITerm QN] getNet]
        set own "[$flop getName]/D"
        set own_output [dict create [$output getName] 1]
        set kept {}
        set terms {}
        set moved {}
        foreach load [$output getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set ends [endpoints $load]
            if {[llength [lsearch -all -inline -glob $ends */SI]] == [llength $ends]} {
                lappend kept $load
            } elseif {$ends eq [list $own]} {
                set grants 0
                foreach other [signal_inputs $inst] {
                    if {$other ne $load && [depends_on [$other getNet] $own_output 6]} { incr grants }
                }
                if {!$grants} { error "revb: [$inst getName] takes the request of [$flop getName] without its grant" }
                lappend kept $load
                lappend terms $load
            } else {
                lappend moved $load
            }
        }

        # Where one inverter serves the grant and the next-request term, that
        # term sees only the bank's other requests and must be given the
        # shut-out request itself.
        if {![llength $terms]} {
            set found 0
            foreach load $moved {
                set inst [$load getInst]
                if {![string match INV* [[$inst getMaster] getName]]} continue
                set inverted [[$inst findITerm Y] getNet]
                foreach term [$inverted getITerms] {
                    if {![$term isInputSignal] || [endpoints $term] ne [list $own]} continue
                    foreach other [signal_inputs [$term getInst]] {
                        if {$other ne $term && [depends_on [$other getNet] $own_output 6]} {
                            error "revb: [[$term getInst] getName] mixes the request of [$flop getName] into its grant"
                        }
                    }
                    dict set held_terms $bank $engine [list [$term getInst] $inverted]
                    incr found
                }
            }
            if {$found != 1} { error "revb: no next-request term found for [$flop getName]" }
        }
        dict set kept_loads  $bank $engine $kept
        dict set moved_loads $bank $engine $moved
    }
}

# ------------------------------------------------------------ netlist edits

set added_cells {}

proc add_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc add_cell {master name pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    lappend ::added_cells $inst
    return $inst
}

# ------------------------------------------------------------- urgent flops
# urgent <= busy & !granted & stat_request & !stat_grant, reset folded in by
# the same AND as the stat_grant register's. The registers drive QN only.
set flop_master [[[dict get $status [lindex $engines 0] stat_grant] getMaster] getName]
set urgent_flops   [dict create]
set urgent_outputs [dict create]
foreach engine $engines {
    set grant_flop [dict get $status $engine stat_grant]
    set prefix [regsub {stat_grant\$.*$} [$grant_flop getName] ""]
    set gate [[driver [[$grant_flop findITerm D] getNet]] getInst]
    set inputs [signal_inputs $gate]
    if {![string match AND2* [[$gate getMaster] getName]] || [llength $inputs] != 2} {
        error "revb: the stat_grant register of engine $engine is not loaded through an AND2"
    }
    set granted NULL
    set reset   NULL
    foreach input $inputs {
        if {[depends_on [$input getNet] $request_outputs 4]} {
            set granted [$input getNet]
        } else {
            set reset [$input getNet]
        }
    }
    if {$granted eq "NULL" || $reset eq "NULL"} { error "revb: granted or reset of engine $engine not found" }

    set busy_n    [[[dict get $status $engine busy] findITerm QN] getNet]
    set request_n [[[dict get $status $engine stat_request] findITerm QN] getNet]
    set grant_n   [[$grant_flop findITerm QN] getNet]
    set refused   [add_net ${prefix}urgent_refused]
    set next      [add_net ${prefix}urgent_next]
    set urgent_n  [add_net ${prefix}urgent_n]
    add_cell NOR3x1_ASAP7_75t_L ${prefix}u_urgent_refused [list A $busy_n B $granted C $request_n Y $refused]
    add_cell AND3x1_ASAP7_75t_L ${prefix}u_urgent_next    [list A $reset B $refused C $grant_n Y $next]
    dict set urgent_flops $engine [add_cell $flop_master [string map {stat_grant urgent} [$grant_flop getName]] \
        [list D $next QN $urgent_n]]
    dict set urgent_outputs $engine $urgent_n
}

# -------------------------------------------------------- eligible requests
# eligible = request & (urgent | no urgent request at the bank), built on the
# inverted register outputs: eligible_n = request_n | (urgent_n & present).
set moved_count 0
set held_count  0
foreach bank $banks {
    set prefix [regsub {bank_request.*$} [[dict get $requests $bank 0] getName] ""]
    set absent {}
    foreach {first second} $engines {
        set net [add_net ${prefix}urgent_absent\\\[[llength $absent]\\\]]
        add_cell OA22x2_ASAP7_75t_L ${prefix}u_urgent_absent\\\[[llength $absent]\\\] [list \
            A1 [[[dict get $requests $bank $first] findITerm QN] getNet]  A2 [dict get $urgent_outputs $first] \
            B1 [[[dict get $requests $bank $second] findITerm QN] getNet] B2 [dict get $urgent_outputs $second] Y $net]
        lappend absent $net
    }
    set present [add_net ${prefix}urgent_present]
    add_cell NAND3x1_ASAP7_75t_L ${prefix}u_urgent_present [list A [lindex $absent 0] B [lindex $absent 1] C [lindex $absent 2] Y $present]

    foreach engine $engines {
        set request_n [[[dict get $requests $bank $engine] findITerm QN] getNet]
        set eligible_n [add_net ${prefix}eligible_n\\\[$engine\\\]]
        add_cell AO21x1_ASAP7_75t_L ${prefix}u_eligible_n\\\[$engine\\\] [list \
            A1 [dict get $urgent_outputs $engine] A2 $present B $request_n Y $eligible_n]
        foreach load [dict get $moved_loads $bank $engine] {
            $load disconnect
            $load connect $eligible_n
            incr moved_count
        }

        # request & !grant = (eligible & !grant) | (request & !eligible)
        if {[dict exists $held_terms $bank $engine]} {
            lassign [dict get $held_terms $bank $engine] term eligible
            set output [$term findITerm Y]
            set term_net [$output getNet]
            set left [add_net ${prefix}request_left\\\[$engine\\\]]
            set shut [add_net ${prefix}shut_out\\\[$engine\\\]]
            $output disconnect
            $output connect $left
            add_cell NOR2x1_ASAP7_75t_L ${prefix}u_shut_out\\\[$engine\\\] [list A $request_n B $eligible Y $shut]
            add_cell OR2x2_ASAP7_75t_L ${prefix}u_request_kept\\\[$engine\\\] [list A $left B $shut Y $term_net]
            incr held_count
        }
    }
}
puts "revb: [llength $added_cells] cells added, $moved_count request loads moved to eligible, $held_count next-request terms held"

# ---------------------------------------------------------------- placement

# Each new cell goes to the mean of the placed pins on its nets. Reset,
# clock and scan enable nets span the slice and are left out. Cells with no
# placed neighbour take the mean of their new neighbours.
set group  [$block findGroup loop_block]
set region [lindex [[$group getRegion] getBoundaries] 0]
set new_cells [dict create]
foreach inst $added_cells { dict set new_cells [$inst getName] 1 }

proc neighbour_mean {inst positions} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {$name eq [$inst getName]} continue
            if {[dict exists $::new_cells $name]} {
                if {![dict exists $positions $name]} continue
                lassign [dict get $positions $name] x y
            } else {
                lassign [$other getAvgXY] ok x y
                if {!$ok} continue
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set positions [dict create]
foreach inst $added_cells {
    set position [neighbour_mean $inst [dict create]]
    if {[llength $position]} { dict set positions [$inst getName] $position }
}
foreach inst $added_cells {
    if {[dict exists $positions [$inst getName]]} continue
    dict set positions [$inst getName] [neighbour_mean $inst $positions]
}
foreach inst $added_cells {
    lassign [dict get $positions [$inst getName]] x y
    set x [expr {min(max($x, [$region xMin]), [$region xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$region yMin]), [$region yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $group addInst $inst
}
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------- scan and clock

# A new flop joins the chain after the nearest scan flop whose output leads
# to another flop's SI, takes that flop's clock leaf and scan enable, and
# passes the link on.
proc scan_link {net} {
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            foreach load [$item getITerms] {
                if {![$load isInputSignal]} continue
                set master [[[$load getInst] getMaster] getName]
                if {[string match SDF* $master] && [[$load getMTerm] getName] eq "SI"} { return [list $load $item] }
                if {[string match BUF* $master]} { lappend next [[[$load getInst] findITerm Y] getNet] }
            }
        }
        set front $next
    }
    return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set taken [dict create]
foreach engine $engines {
    set flop [dict get $urgent_flops $engine]
    lassign [$flop getLocation] x y
    set best {}
    set best_distance 0
    foreach candidate $scan_flops {
        if {[dict exists $taken [$candidate getName]]} continue
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {[llength $best] && $distance >= $best_distance} continue
        set link [scan_link [[$candidate findITerm QN] getNet]]
        if {![llength $link] || [lindex $link 1] ne [[$candidate findITerm QN] getNet]} continue
        set best $candidate
        set best_distance $distance
    }
    dict set taken [$best getName] 1
    lassign [scan_link [[$best findITerm QN] getNet]] load -
    [$flop findITerm SI]  connect [[$best findITerm QN] getNet]
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE]  connect [[$best findITerm SE] getNet]
    $load disconnect
    $load connect [[$flop findITerm QN] getNet]
    puts [format "revb: %s after %s in the scan chain, %.1f um away" [$flop getName] [$best getName] \
              [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------- chain report
set report [open $out/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {[llength [set link [scan_link $net]]]} {
        set flop [[lindex $link 0] getInst]
        lappend members [$flop getName]
        set net [[$flop findITerm QN] getNet]
    }
    puts $report "chain $chain  [llength $members] flops  scan_in\[$chain\] -> scan_out\[$chain\]  inversions [llength $members]"
    foreach name $members { puts $report "  $name" }
    puts "revb: chain $chain holds [llength $members] flops"
}
close $report

# ------------------------------------------------------------ timing repair

# New and rewired nets carry no parasitics until the router has laid them,
# so repair reads pin loads there and the extracted values elsewhere.
report_stage ${eco_out}_edited
report_loop ${eco_out}_edited
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
adopt_into_regions
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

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
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "revb: $added cells added, $resized resized, [dict size $touched] nets to route again"

# ------------------------------------------------------------ global route
# The guides are not stored in the database, so the whole slice is routed
# globally again, as in the flow's routed ECO rounds.
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
global_route

# ------------------------------------------------------------ detailed route
# The whole slice is given to the router, which keeps the untouched wires
# where they are legal. It held about 23 GB at six threads in the flow's
# routed ECO of revision A, so it runs where that much memory is free.
# A pin without an access point (DRT-1231) stops the router. That net's wire
# is taken up as well and the route is run again.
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
    puts "revb: detailed route stopped ($message), wires of $cleared nets at pins without access taken up"
    if {$cleared == 0 || $route_attempts >= 4} { error "revb: detailed route failed: $message" }
}
save_stage ${eco_out}_droute

# --------------------------------------------------------------------- fill
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage $eco_out
write_verilog $out/$eco_out.v
