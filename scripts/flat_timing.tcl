# =============================================================================
# flat_timing.tcl : flat timing of the top with its slices
# =============================================================================
# FLAT_CORNER=SS|FF FLAT_SLICE=OUT FLAT_TOP=OUT sta -no_init -no_splash -exit scripts/flat_timing.tcl

source flow/lib/asap7.tcl
suppress_msg 1111 1140 1212

set corner    $::env(FLAT_CORNER)
set slice_out $::env(FLAT_SLICE)
set top_out   $::env(FLAT_TOP)
set sdc       [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/sse_top.func.sdc"}]
set reports   build/checks/flat
file mkdir $reports

proc fail {message} {
    puts "flat_timing $::corner: FAIL, $message"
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
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
set inputs [list $slice_out/layout/final.v $top_out/layout/final.v \
    $slice_out/parasitics/$corner.spef $top_out/parasitics/$corner.spef $sdc]
foreach path $inputs {
    if {![file isfile $path]} { fail "no file $path" }
}

# --------------------------------------------------------------- libraries
foreach lib [cell_libs $corner {L R SL}] { read_liberty $lib }
read_liberty [macro_lib fakeram_256x64]

# ---------------------------------------------------------------- netlists
# A slice left without its netlist must stop the run, never become a black
# box whose paths drop out of the report.
if {[catch {
    read_verilog $slice_out/layout/final.v
    read_verilog $top_out/layout/final.v
    link_design -no_black_boxes sse_top
} message]} {
    fail "link: $message"
}
set slices [get_cells u_slice_a*_r*]
if {[llength $slices] != 8} { fail "[llength $slices] slice instances, expected 8" }

# -------------------------------------------------------------- parasitics
read_spef $top_out/parasitics/$corner.spef
foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_out/parasitics/$corner.spef
}
set annotation [captured { report_parasitic_annotation }]
set unannotated 0
foreach {- count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
    incr unannotated $count
}

# ------------------------------------------------------------- constraints
set clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------ slack
set setup_wns [sta::time_sta_ui [sta::worst_slack -max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack -max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack -min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack -min]]

set file [open $reports/$corner.rpt w]
puts $file [captured { report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 }]
puts $file [captured { report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 }]
puts $file [captured { report_clock_skew -setup -digits 1 }]
puts $file [captured { report_clock_skew -hold -digits 1 }]
puts $file $annotation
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
        dict lappend low  $level [sta::time_sta_ui [get_property $pin arrival_min_rise]]
        dict lappend high $level [sta::time_sta_ui [get_property $pin arrival_max_rise]]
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
set problems {}
if {$setup_wns < 0} { lappend problems "setup" }
if {$hold_wns < 0}  { lappend problems "hold" }
if {$unannotated}   { lappend problems "$unannotated unannotated drivers" }
set verdict [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "PASS"}]
puts [format "flat_timing %s: %s  setup wns %.1f tns %.1f  hold wns %.1f tns %.1f ps  (%s)" \
    $corner $verdict $setup_wns $setup_tns $hold_wns $hold_tns $reports/$corner.rpt]
exit [expr {[llength $problems] ? 1 : 0}]
