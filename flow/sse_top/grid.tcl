# =============================================================================
# grid.tcl : the top's power grid definition, shared by the power stage and
# the grid patch of a routed database
# =============================================================================
# Needs the settings of setup.tcl. grid_halo sets the slices' halo, which
# also decides where the top's M5 and M6 straps end at the slice edges.

proc define_top_grid {grid_halo} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    set_voltage_domain -name CORE -power VDD -ground VSS
    global_connect

    # Rails on M1 and M2, then M5 and M6 straps for the top's cells in the
    # ends, channels, spine and central block. M7, M8 and M9 run over the
    # whole die; M8 and M9 carry no signal and are as dense as their width
    # limit of 2 um allows.
    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.50
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
    foreach layer {M7 M8 M9} {
        set width $::strap_width($layer)
        set pitch $::strap_pitch($layer)
        add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
            -pitch $pitch -offset $::strap_offset($layer) -extend_to_boundary
    }
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # The kit's default via arrays break cut spacing above M6, so the joints
    # from M6 upwards get a wider cut pitch.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # Each slice offers its M6 straps. The top's M7 straps cross them and
    # take them up to M8 and M9. The halo keeps the top's lower straps off
    # the slice edges.
    define_pdn_grid -macro -cells $::slice_master -name slices -voltage_domains CORE \
        -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -grid_over_boundary
    add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# ---------------------------------------------------------------------------
# Shapes of the grid on a layer list, as sorted text, to prove that a rebuild
# left those layers as they were
proc grid_shapes {layers} {
    set block [ord::get_db_block]
    set shapes {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    set layer [[$via getBottomLayer] getName]
                    set kind [$via getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                    set kind $layer
                }
                if {$layer ni $layers} continue
                lappend shapes "$name $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return [lsort $shapes]
}

# ---------------------------------------------------------------------------
# pdngen ends each M5 strap at its last via, and a rail that lies on the edge
# of the grid's area gets none: the spine's outer VDD rails, beside the slice
# halos, were fed only from the channels, through 100 um and more of rail
# (run top_15b: 11.85% drop in the spine row). Each strap's end is joined to
# the rail one pitch further out by a jumper: a copy of the end's M2-M3 via
# on that rail and an M3 bar up to the end's own M2-M3 via. M3 runs across
# the rails, so the jumper needs only M2 and M3 free, where a full via stack
# would also need M4, which the spine's signals fill. On a routed database a
# jumper is laid only where no signal wire comes within the spacing margin.
proc signal_boxes {layers y_low y_high} {
    set block [ord::get_db_block]
    set boxes [dict create]
    foreach layer $layers { dict set boxes $layer {} }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        while {[$paths getNextPath $path]} {
            set item [odb::dbWirePathShape]
            while {[$paths getNextShape $item]} {
                set shape [odb::dbWirePathShape_shape_get $item]
                # a via counts on both its layers with its whole outline
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layers_here [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers_here [list [[$shape getTechLayer] getName]]
                }
                foreach layer $layers_here {
                    set part $shape
                    if {![dict exists $boxes $layer]} continue
                    if {[$part yMax] < $y_low || [$part yMin] > $y_high} continue
                    dict lappend boxes $layer [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                }
            }
        }
    }
    return $boxes
}

proc edge_rail_jumpers {check_signals y_low y_high} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set pitch [expr {round(0.54 * $dbu)}]
    # 0.04 um: above M2's end-to-end spacing (0.031) and below two tracks
    set margin [expr {round(0.04 * $dbu)}]
    set m3 [$tech findLayer M3]
    set added 0
    set blocked 0
    if {$check_signals} {
        set signals [signal_boxes {M2 M3} [expr {$y_low - $pitch}] [expr {$y_high + $pitch}]]
    }
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set straps {}
        set rails {}
        set joints {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
                    lassign [$box getViaXY] x y
                    lappend joints [list $x $y $via]
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M5" && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
                    lappend straps [list $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {$layer eq "M2"} {
                    lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach strap $straps {
            lassign $strap wire x0 y0 x1 y1
            # the strap's M2-M3 vias, lowest first
            set inside {}
            foreach joint $joints {
                lassign $joint x y via
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend inside $joint }
            }
            if {![llength $inside]} continue
            set inside [lsort -integer -index 1 $inside]
            foreach end {low high} {
                lassign [lindex $inside [expr {$end eq "low" ? 0 : "end"}]] vx vy via
                set rail_y [expr {$end eq "low" ? $vy - $pitch : $vy + $pitch}]
                if {$rail_y < $y_low || $rail_y > $y_high} continue
                # a rail of this net must run there, under the strap
                set found 0
                foreach rail $rails {
                    lassign $rail rx0 ry0 rx1 ry1
                    if {$ry0 <= $rail_y && $ry1 >= $rail_y && $rx0 <= $x0 && $rx1 >= $x1} { set found 1; break }
                }
                if {!$found} continue
                # the via's own M2 and M3 boxes at the new rail, and the M3 bar
                set pieces {}
                set bar {}
                foreach vbox [$via getBoxes] {
                    set layer [$vbox getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    set piece [list [$layer getName] [expr {$vx + [$vbox xMin]}] [expr {$rail_y + [$vbox yMin]}] \
                        [expr {$vx + [$vbox xMax]}] [expr {$rail_y + [$vbox yMax]}]]
                    # an M2 box inside the rail adds no metal
                    lassign $piece - px0 py0 px1 py1
                    if {[$layer getName] eq "M2" && $px0 >= $rx0 && $px1 <= $rx1 && $py0 >= $ry0 && $py1 <= $ry1} {
                        set piece {}
                    }
                    if {[llength $piece]} { lappend pieces $piece }
                    if {[$layer getName] eq "M3"} {
                        set bar [list M3 [expr {$vx + [$vbox xMin]}] [expr {min($vy, $rail_y) + [$vbox yMin]}] \
                            [expr {$vx + [$vbox xMax]}] [expr {max($vy, $rail_y) + [$vbox yMax]}]]
                    }
                }
                if {$bar eq ""} continue
                lappend pieces $bar
                set free 1
                if {$check_signals} {
                    foreach piece $pieces {
                        lassign $piece layer px0 py0 px1 py1
                        foreach sbox [dict get $signals $layer] {
                            lassign $sbox sx0 sy0 sx1 sy1
                            if {$sx1 + $margin > $px0 && $sx0 - $margin < $px1 && $sy1 + $margin > $py0 && $sy0 - $margin < $py1} {
                                set free 0
                                if {[info exists ::grid_debug] && $px0 > 255000 && $px0 < 275000} { puts "conflict $piece with $sbox" }
                                break
                            }
                        }
                        if {!$free} break
                    }
                }
                if {!$free} {
                    incr blocked
                    lappend ::grid_blocked [list $name $end [expr {$x0 / $dbu}] $layer]
                    continue
                }
                odb::dbSBox_create $wire $via $vx $rail_y STRIPE
                lassign $bar - bx0 by0 bx1 by1
                odb::dbSBox_create $wire $m3 $bx0 $by0 $bx1 $by1 STRIPE
                incr added
                lappend ::grid_added [list $name $end [expr {$x0 / $dbu}]]
            }
        }
    }
    puts "grid: $added edge-rail jumpers added, $blocked left out where signal wires pass"
    return $added
}

# ---------------------------------------------------------------------------
# Bump sites for static IR: 16 um pads in rows that alternate between VDD
# and VSS, half a raster apart, each row's pads a raster apart and the VSS
# rows shifted by half a raster, so that each rail has its own raster. The
# raster is 50 um, closed to 35 um over the bank rows. Every M9 strap of the
# pad's net under the pad gets feed points 2 um apart, so the pad's width
# counts in the drop.
proc m9_straps {net_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $straps
}

proc write_bump_sources {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_w [expr {[[$block getDieArea] dx] / double($dbu)}]
    set die_h [expr {[[$block getDieArea] dy] / double($dbu)}]
    set half [expr {$::bump_size / 2.0}]
    # Bank bands: the south row's banks lie below its slices' tops less the
    # floor (mirrored), the north row's above its slices' bottoms plus it
    set south_top $die_h
    set north_bottom 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::slice_master} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set south_top [expr {min($south_top, [$box yMax] / double($dbu) - $::bank_row_floor)}]
        } else {
            set north_bottom [expr {max($north_bottom, [$box yMin] / double($dbu) + $::bank_row_floor)}]
        }
    }
    foreach net {VDD VSS} {
        set straps($net) [m9_straps $net]
        set points($net) {}
    }
    set site_count 0
    set net VDD
    for {set y $half} {$y <= $die_h - $half + 1e-6} {set y [expr {$y + $raster / 2.0}]} {
        set raster [expr {($y <= $south_top || $y >= $north_bottom) ? $::bank_bump_pitch : $::bump_pitch}]
        set first [expr {$net eq "VDD" ? $half : $half + $raster / 2.0}]
        for {set x $first} {$x <= $die_w - $half + 1e-6} {set x [expr {$x + $raster}]} {
            incr site_count
            foreach strap $straps($net) {
                lassign $strap strap_x strap_y0 strap_y1
                if {abs($strap_x - $x) > $half} continue
                for {set dy [expr {-$half}]} {$dy <= $half + 1e-6} {set dy [expr {$dy + 2.0}]} {
                    set point_y [expr {$y + $dy}]
                    if {$point_y < $strap_y0 || $point_y > $strap_y1} continue
                    lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
            }
        }
        set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    }
    set sources [open $path w]
    foreach net {VDD VSS} {
        if {![llength $points($net)]} { error "no bump feed point on $net" }
        puts $sources "sources.$net = \[\n    [join [lsort -unique $points($net)] ",\n    "]\n\]"
    }
    close $sources
    puts [format "power: %d bump sites written to %s (%.0f um raster below %.1f and above %.1f um)" \
        $site_count $path $::bank_bump_pitch $south_top $north_bottom]
}

# The spine between the two slice rows, in database units
proc spine_span {} {
    set block [ord::get_db_block]
    set low 0
    set high [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::slice_master} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} { set low [expr {max($low, [$box yMax])}] } else { set high [expr {min($high, [$box yMin])}] }
    }
    return [list $low $high]
}
