# =============================================================================
# scan_stitch.tcl : sse_top own chains by clock and location
# =============================================================================

set block [ord::get_db_block]
set band  [expr {10.0 * [$block getDbUnitsPerMicron]}]

# ------------------------------------------------------------- flops by clock
# Chains 0 to 31 already run through the slices. The top's own scan flops are
# split by clock, so that no chain needs a lockup latch.
# The timer drops the escapes that the database keeps in flattened names.
set by_name {}
foreach inst [$block getInsts] { dict set by_name [string map {\\ ""} [$inst getName]] $inst }

proc scan_flops {clock} {
    set flops {}
    foreach register [all_registers -clock $clock -cells] {
        set inst [dict get $::by_name [get_full_name $register]]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    return [lsort -real -index 0 $flops]
}

# Each chain takes a vertical strip with an equal share of the flops. It is
# walked in 10 um rings around its scan_out pin, from the farthest ring in,
# in alternating direction, so that it ends next to its pin. Ended anywhere
# else, the last flop drives an unbuffered port net across the die.
proc order_strip {flops chain} {
    set box [[$::block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set ring [expr {int((abs($x - $pin_x) + abs($y - $pin_y)) / $::band)}]
        set along [expr {$ring % 2 ? -$x : $x}]
        lappend keyed [list $ring $along $inst]
    }
    return [lmap item [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

set chains {}
set core_flops [scan_flops $clock_port]
set count [llength $core_flops]
set strips [llength $scan_chains_core]
for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last  [expr {($strip + 1) * $count / $strips - 1}]
    set chain [lindex $scan_chains_core $strip]
    dict set chains $chain [order_strip [lrange $core_flops $first $last] $chain]
}
dict set chains $scan_chain_apb [order_strip [scan_flops $apb_port] $scan_chain_apb]

# A chain must not end on a synchronizer's first flop, whose output would
# then reach a scan output port directly.
dict for {chain members} $chains {
    if {[string match *_sync.meta* [[lindex $members end] getName]]} {
        dict set chains $chain [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }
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
set stitched 0
dict for {chain members} $chains {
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
    incr stitched [llength $members]
}

# Every scan flop of the top must be in one of its chains
set all_scan 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr all_scan }
}
puts $report "flops stitched $stitched of $all_scan"
close $report
puts "scan: [dict size $chains] chains stitched over $stitched of $all_scan flops"
if {$stitched != $all_scan} { error "[expr {$all_scan - $stitched}] scan flops are on no clock" }
