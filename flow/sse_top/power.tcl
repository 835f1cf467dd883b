# =============================================================================
# power.tcl : sse_top power grid and bump sites
# =============================================================================

source flow/lib/open.tcl
source flow/sse_top/grid.tcl
read_slice_views
load_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------- grid
define_top_grid $slice_halo
pdngen
edge_rail_jumpers 0 {*}[spine_span]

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
write_bump_sources $out/power_sources.toml

save_stage 2_floorplan
