# =============================================================================
# spine_report.tcl : cells and horizontal demand along the spine
# =============================================================================

source flow/lib/open.tcl
read_slice_views
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_stage $stage
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -------------------------------------------------------------------- outline
set upper {}
set lower {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    if {[$inst getOrient] eq "R0"} {
        lappend upper $entry
        set spine_y1 [expr {[$box yMin] / double($dbu)}]
    } else {
        lappend lower $entry
        set spine_y0 [expr {[$box yMax] / double($dbu)}]
    }
}
set upper [lsort -real -index 0 $upper]
set lower [lsort -real -index 0 $lower]
set gap_x0 [lindex $lower 1 1]
set gap_x1 [lindex $lower 2 0]
set channel_x0 [lindex $upper 1 1]
set channel_x1 [lindex $upper 2 0]

proc over_slice {x y} {
    foreach span [expr {$y > $::spine_y1 ? $::upper : $::lower}] {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
    return 0
}

proc zone {x y} {
    if {$y >= $::spine_y0 && $y < $::spine_y1} {
        if {$x >= $::gap_x0 && $x < $::gap_x1} { return spine_junction }
        return spine
    }
    if {[over_slice $x $y]} { return over_slice }
    if {$y < $::spine_y0 && $x >= $::gap_x0 && $x < $::gap_x1} { return middle_gap }
    if {$y >= $::spine_y1 && $x >= $::channel_x0 && $x < $::channel_x1} { return middle_channel }
    return outer
}

# ------------------------------------------------------------ module labels
source flow/sse_top/modules.tcl
set labels [module_labels $block]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} { lappend cells $inst }
}

# -------------------------------------------------------------- cells by zone
set area {}
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set module [expr {[dict exists $labels $inst] ? [dict get $labels $inst] : "unlabelled"}]
    set master [$inst getMaster]
    dict incr area "[zone $x $y] $module" [expr {[$master getWidth] * [$master getHeight]}]
}
set zones {spine_junction spine middle_gap middle_channel outer over_slice}
set modules [lsort -unique [lmap key [dict keys $area] { lindex $key 1 }]]
puts "spine: junction x $gap_x0 to $gap_x1, spine y $spine_y0 to $spine_y1, cell area in um2 by zone"
puts [format "spine: %-16s %s" module [join [lmap zone $zones { format %14s $zone }] ""]]
foreach module $modules {
    set row {}
    foreach zone $zones {
        set value [expr {[dict exists $area "$zone $module"] ? [dict get $area "$zone $module"] / double($dbu * $dbu) : 0}]
        append row [format %14.1f $value]
    }
    puts [format "spine: %-16s %s" $module $row]
}

# ---------------------------------------------------------- horizontal cuts
# Every net whose pins lie on both sides of a cut through a slice column has
# to cross it in the spine. Cuts stand at the middle of each slice and at the
# edges of the middle gap.
set cuts {}
foreach span $upper { lappend cuts [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}] }
lappend cuts $gap_x0 $gap_x1
set cuts [lsort -real $cuts]
set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs [expr {$x / double($dbu)}] }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} { lappend xs [expr {$x / double($dbu)}] }
    }
    if {[llength $xs] < 2} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set driver [$net getFirstOutput]
    set module top
    if {$driver ne "NULL" && [dict exists $labels [$driver getInst]]} { set module [dict get $labels [$driver getInst]] }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} { set module slice }
    foreach cut $cuts {
        if {$x0 < $cut && $x1 > $cut} { dict incr crossing "$cut $module" }
    }
}
set modules [lsort -unique [lmap key [dict keys $crossing] { lindex $key 1 }]]
puts "spine: nets across each cut, by driving module"
puts [format "spine: %-16s %s" cut_x [join [lmap cut $cuts { format %8.1f $cut }] ""]]
foreach module $modules {
    puts [format "spine: %-16s %s" $module [join [lmap cut $cuts {
        format %8d [expr {[dict exists $crossing "$cut $module"] ? [dict get $crossing "$cut $module"] : 0}] }] ""]]
}
puts [format "spine: %-16s %s" total [join [lmap cut $cuts {
    set sum 0
    foreach module $modules { if {[dict exists $crossing "$cut $module"]} { incr sum [dict get $crossing "$cut $module"] } }
    format %8d $sum }] ""]]

# ------------------------------------------------------------ spine tracks
set tech [ord::get_db_tech]
foreach layer {M2 M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridPatternY 0] origin count step
    puts [format "spine: %s horizontal tracks in the spine %d (pitch %.3f um)" $layer \
        [expr {int(($spine_y1 - $spine_y0) * $dbu / $step)}] [expr {$step / double($dbu)}]]
}
