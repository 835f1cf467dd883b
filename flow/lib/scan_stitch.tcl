# =============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# =============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- chain order
# The core is cut into one vertical strip per chain with equal flop counts.
# The chain climbs the west half of its strip and comes down the east half,
# each in bands of 10 um that alternate direction, so that every SI link
# stays short and both ends of the chain lie at the south pins. The last flop
# drives scan_out in functional mode too, so it must sit near its pin.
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
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] climb {1 0} {
        set keyed {}
        foreach flop $part {
            lassign $flop x y inst
            set row [expr {int($y / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list [expr {$climb ? $row : -$row}] $along $inst]
        }
        lappend order {*}[lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
    }
    lappend chains $order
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
