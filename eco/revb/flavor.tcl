# =============================================================================
# flavor.tcl : slew and setup repair of revision B by flavour swaps
# =============================================================================
# The first route of revision B left 24 pins over the slow corner's slew
# limit (0.334 ns against 0.32): the 17 loads of engine 0's urgent register
# and the 7 loads of dispatch_offset[7]. A second detailed route of the whole
# slice needs about 25 GB, so the drivers of such nets are swapped to their
# SLVT twins instead. The twins share the footprint and pins, so no wire
# moves and only the GDS is written again.

source flow/lib/open.tcl
source flow/lib/extract.tcl

# The flow reads the L and R libraries only, so the SL views are read too
foreach corner {ss ff} tag {SS FF} {
    foreach lib [cell_libs $tag {SL}] { read_liberty -corner $corner $lib }
}

set eco_in  $::env(FLOW_ECO_IN)
set eco_out $::env(FLOW_ECO_OUT)
load_stage $eco_in
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_tcl
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------ routed timing
read_routed $out/$eco_in.spef {ss ff}
report_stage ${eco_out}_before

# ------------------------------------------------------------ slew margin
# Pins within 5% of the limit count too, to leave room for the fast view
# of the SLVT cell being a little different at sign-off
set margin_limit 304
set_max_transition $margin_limit [current_design]
set report $out/reports/${eco_out}_slew.rpt
report_check_types -max_slew -violators > $report
set drivers [dict create]
set fh [open $report]
foreach line [split [read $fh] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL"} { error "flavor: no pin $pin" }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [$other getInst] }
    }
}
close $fh

# ------------------------------------------------------------ swaps
set swapped 0
foreach inst [dict values $drivers] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavor]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} { error "flavor: $name has no SLVT twin" }
    $inst swapMaster $twin
    incr swapped
    puts "flavor: [$inst getName] $name -> [$twin getName]"
}
puts "flavor: $swapped drivers to SLVT"

# ------------------------------------------------------------ setup
# The route can also leave a setup miss of a few picoseconds on the paths
# into the urgent registers, which the netlist ECO adds without repair. The
# cells of the worst path into each missing endpoint take the next faster
# flavour (R to L, L to SL), the slowest stage first, until the endpoint has
# setup_swap_margin. The twins share the footprint and pins, so no wire
# moves. A swap stands only if the endpoint gains, the total negative slack
# does not fall and the worst hold at FF stays at or above hold_floor (or
# does not fall where it was below already).
proc path_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} { return inf }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set setup_swap_margin 2.0
set setup_swap_limit  60.0
set setup_swap_passes 4
set hold_floor        0.0
set setup_swaps 0

# A path object lasts only until the next timing query, so the endpoints
# are taken first and each path is found again by itself
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_swap_margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $endpoints {
    set endpoint_inst [file dirname $endpoint]
    set slack [path_slack -to $endpoint -path_delay max]
    if {$slack >= $setup_swap_margin} continue
    if {$slack < -$setup_swap_limit} {
        puts [format "flavor: setup miss at %s of %.1f ps, beyond the swap limit: left" $endpoint $slack]
        continue
    }
    for {set pass 0} {$pass < $setup_swap_passes && $slack < $setup_swap_margin} {incr pass} {
        set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
        set stages {}
        set last_arrival ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$last_arrival ne "" && [get_property $pin direction] eq "output"} {
                set pin_name [get_full_name $pin]
                set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
                if {$inst_name ne $endpoint_inst} { lappend stages [list [expr {$arrival - $last_arrival}] $inst_name] }
            }
            set last_arrival $arrival
        }
        set pass_swaps 0
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            if {$slack >= $setup_swap_margin} break
            set inst_name [lindex $stage 1]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
            if {$inst eq "NULL"} continue
            set old_master [$inst getMaster]
            set name [$old_master getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavor]} continue
            set new_master [$db findMaster "${base}_ASAP7_75t_[expr {$flavor eq "R" ? "L" : "SL"}]"]
            if {$new_master eq "NULL"} continue
            set hold_before [sta::worst_slack -min -corner ff]
            set tns_before  [sta::total_negative_slack -max]
            $inst swapMaster $new_master
            set slack_after [path_slack -to $endpoint -path_delay max]
            set hold_after  [sta::worst_slack -min -corner ff]
            set tns_after   [sta::total_negative_slack -max]
            if {$slack_after > $slack && $hold_after >= min($hold_floor, $hold_before) && $tns_after >= $tns_before} {
                incr setup_swaps
                incr pass_swaps
                puts [format "flavor: %s %s -> %s, setup at %s %.1f -> %.1f ps, hold at FF %.1f ps" \
                    $inst_name $name [$new_master getName] $endpoint $slack $slack_after $hold_after]
                set slack $slack_after
            } else {
                $inst swapMaster $old_master
            }
        }
        if {!$pass_swaps} break
    }
    if {$slack < $setup_swap_margin} {
        puts [format "flavor: %s left at %.1f ps, short of its margin of %.1f ps" $endpoint $slack $setup_swap_margin]
    }
}
puts [format "flavor: %d cells to a faster flavour for setup; setup at SS %.1f ps, hold at FF %.1f ps" $setup_swaps \
    [sta::worst_slack -max] [sta::worst_slack -min -corner ff]]

# ------------------------------------------------------------ check
# The SPEF still holds every net, since no wire moved. The Liberty limit
# is 320 ps, so the design-wide limit is set back to it for the count.
report_check_types -max_slew -violators > $out/reports/${eco_out}_slew_after_margin.rpt
set_max_transition 320 [current_design]
report_check_types -max_slew -violators > $out/reports/${eco_out}_slew_after.rpt
puts "flavor: [sta::max_slew_violation_count] pins over 320 ps after the swaps"
report_stage $eco_out
save_stage $eco_out
