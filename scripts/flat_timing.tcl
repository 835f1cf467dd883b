# =============================================================================
# flat_timing.tcl : flat timing of the top with its slices
# =============================================================================
# FLAT_CORNER=SS|FF FLAT_SLICE=OUT FLAT_TOP=OUT sta -no_init -no_splash -exit scripts/flat_timing.tcl

source flow/lib/asap7.tcl
suppress_msg 1111 1140 1212

# The SDC is read in this same scope and sets names of its own, so every
# name of this script carries the flat_ prefix.
set flat_corner    $::env(FLAT_CORNER)
set flat_slice_out $::env(FLAT_SLICE)
set flat_top_out   $::env(FLAT_TOP)
set flat_sdc       [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/sse_top.func.sdc"}]
set flat_reports   build/checks/flat/[file tail $flat_top_out]
file mkdir $flat_reports

proc fail {message} {
    puts "flat_timing $::flat_corner: FAIL, $message"
    exit 1
}

proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$code} { fail $message }
    return $text
}

# ------------------------------------------------------------------- inputs
if {$flat_corner ni {SS FF}} { fail "corner $flat_corner is neither SS nor FF" }
set flat_inputs [list $flat_slice_out/layout/final.v $flat_top_out/layout/final.v \
    $flat_slice_out/parasitics/$flat_corner.spef $flat_top_out/parasitics/$flat_corner.spef $flat_sdc]
foreach path $flat_inputs {
    if {![file isfile $path]} { fail "no file $path" }
}

# --------------------------------------------------------------- libraries
foreach lib [cell_libs $flat_corner {L R SL}] { read_liberty $lib }
read_liberty [macro_lib fakeram_256x64]

# ---------------------------------------------------------------- netlists
# A slice left without its netlist must stop the run, never become a black
# box whose paths drop out of the report.
if {[catch {
    read_verilog $flat_slice_out/layout/final.v
    read_verilog $flat_top_out/layout/final.v
    link_design -no_black_boxes sse_top
} message]} {
    fail "link: $message"
}
set flat_slices [get_cells -filter "ref_name == sse_slice" *]
if {[llength $flat_slices] != 8} { fail "[llength $flat_slices] slice instances, expected 8" }

# -------------------------------------------------------------- parasitics
read_spef $flat_top_out/parasitics/$flat_corner.spef
foreach slice $flat_slices {
    read_spef -path [get_full_name $slice] $flat_slice_out/parasitics/$flat_corner.spef
}
# A driver without parasitics counts only when something reads its net:
# clock load cells, unread inputs and dangling outputs have nothing to time.
# Partially annotated drivers always count, since they have loads.
set flat_annotation [captured { report_parasitic_annotation -report_unannotated }]
proc flat_loads {name} {
    if {[string first / $name] < 0} {
        set ports [get_ports -quiet $name]
        if {[llength $ports] != 1} { fail "unannotated driver $name is neither a pin nor a port" }
        set nets [get_nets -quiet $name]
    } else {
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} { fail "unannotated driver $name is not a pin" }
        set nets [get_nets -quiet -of_objects $pins]
    }
    # an output pin on no net reads as a NULL net
    if {[llength $nets] == 0 || $nets eq "NULL"} { return 0 }
    set loads [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]]
    return $loads
}
set flat_unannotated 0
set flat_unloaded 0
set flat_partial 0
set flat_section ""
foreach line [split $flat_annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} { set flat_section full; continue }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line]} { set flat_section partial; continue }
    if {[regexp {^Found } $line]} { fail "unparsed annotation line: $line" }
    if {![regexp {^ (\S+)$} $line - flat_driver]} continue
    switch $flat_section {
        full {
            if {[flat_loads $flat_driver]} { incr flat_unannotated } else { incr flat_unloaded }
        }
        partial { incr flat_partial }
        default { fail "annotation line outside a section: $line" }
    }
}
set flat_found 0
foreach {- count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $flat_annotation] {
    incr flat_found $count
}
if {$flat_found != $flat_unannotated + $flat_unloaded + $flat_partial} {
    fail "$flat_found unannotated drivers reported, [expr {$flat_unannotated + $flat_unloaded + $flat_partial}] read"
}
puts "flat_timing $flat_corner: unannotated drivers $flat_unannotated with loads, $flat_partial partially, $flat_unloaded without loads (not counted)"
incr flat_unannotated $flat_partial

# ------------------------------------------------------------- constraints
set clock_tree_built 1
read_sdc $flat_sdc

# ------------------------------------------------------------------ slack
set flat_setup_wns [sta::worst_slack -max]
set flat_setup_tns [sta::total_negative_slack -max]
set flat_hold_wns  [sta::worst_slack -min]
set flat_hold_tns  [sta::total_negative_slack -min]

set file [open $flat_reports/$flat_corner.rpt w]
puts $file [captured { report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 }]
puts $file [captured { report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 }]
puts $file [captured { report_clock_skew -setup -digits 1 }]
puts $file [captured { report_clock_skew -hold -digits 1 }]
puts $file $flat_annotation
close $file

# ------------------------------------------------------ insertion by level
# Clock arrival at every register clock pin, split into the top's own
# registers and those inside the slices
puts [format "%-10s %-8s %9s %12s %12s" clock level registers "min ps" "max ps"]
foreach clock {core_clk apb_clk} {
    set low  {}
    set high {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set level [expr {[string match u_slice_* [get_full_name $pin]] ? "slices" : "top"}]
        dict lappend low  $level [get_property $pin arrival_min_rise]
        dict lappend high $level [get_property $pin arrival_max_rise]
    }
    set all_low  {}
    set all_high {}
    foreach level [dict keys $low] {
        set minimum [tcl::mathfunc::min {*}[dict get $low $level]]
        set maximum [tcl::mathfunc::max {*}[dict get $high $level]]
        lappend all_low $minimum
        lappend all_high $maximum
        puts [format "%-10s %-8s %9d %12.1f %12.1f" $clock $level [llength [dict get $low $level]] $minimum $maximum]
    }
    if {[llength $all_low] > 1} {
        set skew [expr {[tcl::mathfunc::max {*}$all_high] - [tcl::mathfunc::min {*}$all_low]}]
        puts [format "%-10s %-8s %9s %12s %12.1f" $clock "across" "" "skew" $skew]
    }
}

# ----------------------------------------------------------------- verdict
set flat_problems {}
if {$flat_setup_wns < 0} { lappend flat_problems "setup" }
if {$flat_hold_wns < 0}  { lappend flat_problems "hold" }
if {$flat_unannotated}   { lappend flat_problems "$flat_unannotated unannotated drivers" }
set flat_verdict [expr {[llength $flat_problems] ? "FAIL [join $flat_problems {, }]" : "PASS"}]
puts [format "flat_timing %s: %s  setup wns %.1f tns %.1f  hold wns %.1f tns %.1f ps  (%s)" \
    $flat_corner $flat_verdict $flat_setup_wns $flat_setup_tns $flat_hold_wns $flat_hold_tns $flat_reports/$flat_corner.rpt]
exit [expr {[llength $flat_problems] ? 1 : 0}]
