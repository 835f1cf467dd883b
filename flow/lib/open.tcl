# =============================================================================
# open.tcl : OpenROAD session setup shared by every stage
# =============================================================================

source flow/lib/asap7.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_BUILD)
file mkdir $out/reports $out/images

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------ libraries
read_lef $tech_lef
foreach lef [cell_lefs {L R SL}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }

# The kit's RVT FF view is a later release whose XOR arcs differ from SS.
# The SRAM's single view is read once for each corner.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

# Setup is judged at SS and hold at FF
define_corners ss ff
foreach corner {ss ff} tag {SS FF} {
    foreach lib [cell_libs $tag $vts] { read_liberty -corner $corner $lib }
    foreach name $macro_names { read_liberty -corner $corner [macro_lib $name] }
}

# ---------------------------------------------------------------------- procs
proc load_stage {name} {
    read_db $::out/$name.odb
}

proc save_stage {name} {
    write_db $::out/$name.odb
}

# The flow reads the functional SDC with the test controls free
proc read_constraints {} {
    set ::flow_test_free 1
    read_sdc $::sdc_func
}

proc set_layer_parasitics {} {
    source $::rc_tcl
    set_wire_rc -clock  -layer M5
    set_wire_rc -signal -layer M3
}

# Placed standard cells, taps and macros over the core, as the sign-off figure
proc utilization {} {
    set block [ord::get_db_block]
    set used 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set used [expr {$used + [$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $used / ([$core dx] * [$core dy])}]
}

proc report_stage {name} {
    set file $::out/reports/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -corner ff -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_design_area >> $file
    set registers [all_registers]
    set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
    set core [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "inf"}]
    set summary [format "%-10s wns %8.1f  tns %10.1f  hold %8.1f  cells %6d  util %5.1f  reg2reg %8.1f" $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
        [llength [[ord::get_db_block] getInsts]] [utilization] $core]
    puts $summary
    set fh [open $::out/reports/summary.txt a]
    puts $fh $summary
    close $fh
}

# New buffers and resized cells that land in a fence join its group, so that
# legalization keeps them where repair put them.
proc adopt_into_regions {} {
    set block [ord::get_db_block]
    set adopted 0
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
                if {[$inst isFixed]} continue
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr adopted
                }
            }
        }
    }
    puts "regions: $adopted cells adopted"
}

# Register-to-register paths inside the loop block, reported on their own
proc loop_registers {} {
    set group [[ord::get_db_block] findGroup loop_block]
    set names {}
    foreach inst [$group getInsts] { dict set names [string map {\\ ""} [$inst getName]] 1 }
    set registers {}
    foreach register [all_registers -cells] {
        if {[dict exists $names [get_full_name $register]]} { lappend registers $register }
    }
    return $registers
}

proc report_loop {name} {
    set registers [loop_registers]
    set file $::out/reports/$name.loop.rpt
    report_checks -from $registers -to $registers -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
    set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
    set slack [expr {[llength $paths] ? [[lindex $paths 0] slack] : "inf"}]
    set slack [sta::time_sta_ui $slack]
    set summary [format "%-10s loop wns %8.1f over %d loop registers" $name $slack [llength $registers]]
    puts $summary
    set fh [open $::out/reports/summary.txt a]
    puts $fh $summary
    close $fh
}
