# =============================================================================
# pdn.tcl : power grid stage runner
# =============================================================================

source flow/lib/open.tcl
load_stage 2_1_floorplan

source flow/$::env(FLOW_BLOCK)/pdn.tcl
pdngen

# -------------------------------------------------------------- supply check
# Every cell and macro supply pin must be on its net, and each net must reach
# the pins through the grid.
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lindex $open 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan
