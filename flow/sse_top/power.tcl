# =============================================================================
# power.tcl : sse_top power grid and bump sites
# =============================================================================

source flow/lib/open.tcl
read_slice_views
load_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------- nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# ------------------------------------------------------------- top's own grid
# Rails on M1 and M2, then M5 and M6 straps for the top's cells in the ends,
# channels, spine and central block. M7, M8 and M9 run over the whole die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing [expr {$strap_m7_pitch / 2.0 - $strap_m7_width}] \
    -pitch $strap_m7_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing [expr {$strap_m8_pitch / 2.0 - $strap_m8_width}] \
    -pitch $strap_m8_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing [expr {$strap_m9_pitch / 2.0 - $strap_m9_width}] \
    -pitch $strap_m9_pitch -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default via arrays break cut spacing above M6, so the joints
# from M6 upwards get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------- slices
# Each slice offers its M6 straps. The top's M7 straps cross them and take
# them up to M8 and M9. The halo keeps the top's lower straps off the slice
# edges.
define_pdn_grid -macro -cells $slice_master -name slices -voltage_domains CORE \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo] -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ------------------------------------------------------------- keep-out check
# Nothing of the grid below M8 may enter the PLL keep-out.
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set pll_box [list [expr {round(($die_width - $pll_size) / 2.0 * $dbu)}] 0 \
    [expr {round(($die_width + $pll_size) / 2.0 * $dbu)}] [expr {round($pll_size * $dbu)}]]
set intruders 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] > 7 || [$layer getRoutingLevel] == 0} continue
            if {[$box xMax] > [lindex $pll_box 0] && [$box xMin] < [lindex $pll_box 2] &&
                [$box yMax] > [lindex $pll_box 1] && [$box yMin] < [lindex $pll_box 3]} {
                incr intruders
            }
        }
    }
}
puts "power: $intruders grid shapes below M8 inside the keep-out"
if {$intruders} { error "the power grid enters the PLL keep-out below M8" }

# -------------------------------------------------------------- bump sites
# Bumps are 16 um pads on a 50 um raster for each rail, VSS offset by half
# a raster both ways. A site is moved onto the nearest M9 strap of its own
# net, and every strap under its pad gets feed points 2 um apart, so the
# pad's width counts in the drop.
proc m9_straps {net_name} {
    set xs {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        }
    }
    return [lsort -real -unique $xs]
}

set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set half_pad   [expr {$bump_size / 2.0}]
set sources    [open $out/power_sources.toml w]
set site_count 0
foreach net {VDD VSS} shift {0.0 0.5} {
    set straps [m9_straps $net]
    set points {}
    for {set y [expr {$half_pad + $shift * $bump_pitch}]} {$y <= $die_height - $half_pad} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$half_pad + $shift * $bump_pitch}]} {$x <= $die_width - $half_pad} {set x [expr {$x + $bump_pitch}]} {
            incr site_count
            foreach strap $straps {
                if {abs($strap - $x) > $half_pad} continue
                for {set dy [expr {-$half_pad}]} {$dy <= $half_pad} {set dy [expr {$dy + 2.0}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
                }
            }
        }
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $sources
puts "power: $site_count bump sites written to $out/power_sources.toml"

save_stage 2_floorplan
