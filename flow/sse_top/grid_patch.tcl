# =============================================================================
# grid_patch.tcl : the current power grid on a routed database
# =============================================================================
# FLOW_PATCH_IN=stage FLOW_PATCH_OUT=stage
# Brings the grid of a database routed on an older grid up to grid.tcl: the
# grid is built again, which must leave every shape of M1 to M7 and every via
# up to V6 as it was (the signal wiring was routed around them), so only M8,
# M9 and their vias change. Then the spine's edge rails get their jumpers
# where no signal wire is in the way, and the bump sites are written anew.

source flow/lib/open.tcl
source flow/sse_top/grid.tcl
read_slice_views
load_stage $::env(FLOW_PATCH_IN)
set block [ord::get_db_block]

# Wires on M1 to M6 and vias up to V6 must come back exactly. M7 straps end
# at their last M8 via, which moves with the M8 raster, so an M7 strap may
# only come back as a part of its old self.
proc lower_shapes {} {
    set shapes {}
    foreach line [grid_shapes {M1 M2 M3 M4 M5 M6 M7}] {
        lassign $line net kind
        if {[string match via7_8* $kind] || $kind eq "M7"} continue
        lappend shapes $line
    }
    return $shapes
}
proc m7_straps {} {
    set straps [dict create]
    foreach line [grid_shapes {M7}] {
        lassign $line net kind x0 y0 x1 y1
        if {$kind eq "M7"} { dict lappend straps "$net $x0 $x1" [list $y0 $y1] }
    }
    return $straps
}
set before [lower_shapes]
set m7_before [m7_straps]

# The supply ports' pins are the old grid's strap ends, and pdngen makes
# them anew from its own straps
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
}
define_top_grid $slice_halo
pdngen

# A strap that reaches further than before is cut back to its old ends, and
# an M7-M8 via no longer on M7 is taken out.
set m7 [[ord::get_db_tech] findLayer M7]
set cut 0
set vias_out 0
foreach name {VDD VSS} {
    set kept {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set key "$name [$box xMin] [$box xMax]"
            if {![dict exists $m7_before $key]} { error "grid patch: new M7 strap $key" }
            set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
            set inside 0
            foreach span [dict get $m7_before $key] {
                lassign $span old_y0 old_y1
                if {$y1 < $old_y0 || $y0 > $old_y1} continue
                set inside 1
                if {$y0 < $old_y0 || $y1 > $old_y1} {
                    set y0 [expr {max($y0, $old_y0)}]
                    set y1 [expr {min($y1, $old_y1)}]
                    odb::dbSBox_destroy $box
                    odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE
                    incr cut
                }
            }
            if {!$inside} { error "grid patch: M7 strap $key at $y0..$y1 lies outside its old extent" }
            lappend kept [list $x0 $y0 $x1 $y1]
        }
    }
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M7"} continue
            set landed 0
            foreach strap $kept {
                lassign $strap x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { set landed 1; break }
            }
            if {!$landed} { odb::dbSBox_destroy $box; incr vias_out }
        }
    }
}
puts "grid patch: $cut M7 straps cut back to their old ends, $vias_out M7-M8 vias taken out with them"
set after [lower_shapes]

if {$before ne $after} {
    set count [dict create]
    foreach shape $before { dict incr count $shape 1 }
    foreach shape $after  { dict incr count $shape -1 }
    set differ 0
    dict for {shape n} $count {
        if {$n == 0} continue
        incr differ
        puts "grid patch: [expr {$n > 0 ? "gone" : "new"}] $shape"
    }
    error "grid patch: the rebuilt grid differs below M7 in $differ shapes"
}
puts "grid patch: [llength $after] shapes on M1 to M6 and V1 to V6 unchanged"

edge_rail_jumpers 1 {*}[spine_span]
write_bump_sources $out/power_sources.toml
save_stage $::env(FLOW_PATCH_OUT)
