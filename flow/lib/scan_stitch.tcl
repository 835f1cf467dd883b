# =============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# =============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- chain order
# The core is cut into one vertical strip per chain with equal flop counts.
# Each strip is walked in bands of 10 um from south to north, alternating
# direction, so that every SI connection stays short.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -real -index 0 $flops]
set count [llength $flops]
set band  [expr {10.0 * [$block getDbUnitsPerMicron]}]

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop x y inst
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lappend chains [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# -------------------------------------------------------------------- stitch
# SDFH has only QN, so each link inverts. A flop whose QN drives nothing gets a
# net of its own.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

set report [open $out/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $previous
    }
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }

    # scan_out was tied low in the RTL: drop its tie cell and take the last QN
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    puts $report "chain $chain  [llength $members] flops  scan_in\[$chain\] -> scan_out\[$chain\]  inversions [llength $members]"
    foreach inst $members { puts $report "  [$inst getName]" }
}
close $report
puts "scan: [llength $chains] chains stitched over $count flops"
