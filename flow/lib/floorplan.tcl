# =============================================================================
# floorplan.tcl : floorplan stage runner
# =============================================================================

source flow/lib/open.tcl
load_stage 1_scan
read_constraints
set block [ord::get_db_block]

# Synthesis buffers go, so that repair sizes the nets from placement
remove_buffers

source flow/$::env(FLOW_BLOCK)/floorplan.tcl

# ----------------------------------------------------------------- macro check
# Every macro must be fixed inside the core, on the manufacturing grid and
# clear of the others.
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} { error "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

save_stage 2_1_floorplan
