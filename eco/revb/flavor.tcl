# =============================================================================
# flavor.tcl : slew repair of revision B by driver flavour swaps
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

# ------------------------------------------------------------ check
# The SPEF still holds every net, since no wire moved. The Liberty limit
# is 320 ps, so the design-wide limit is set back to it for the count.
report_check_types -max_slew -violators > $out/reports/${eco_out}_slew_after_margin.rpt
set_max_transition 320 [current_design]
report_check_types -max_slew -violators > $out/reports/${eco_out}_slew_after.rpt
puts "flavor: [sta::max_slew_violation_count] pins over 320 ps after the swaps"
report_stage $eco_out
save_stage $eco_out
