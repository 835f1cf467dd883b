# =============================================================================
# finish.tcl : sse_top final database, netlist and reports
# =============================================================================

source flow/lib/open.tcl
source flow/lib/extract.tcl
source flow/sse_top/electrical.tcl
read_slice_views
# Cells that the fix stage moved to their SL twins are timed with the SL views
foreach corner {ss ff} tag {SS FF} {
    foreach lib [cell_libs $tag {SL}] { read_liberty -corner $corner $lib }
}
load_stage $::env(FLOW_FINAL_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_tcl
source flow/sse_top/port_nets.tcl

# ------------------------------------------------------------------- outputs
write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

# ------------------------------------------------------------------- reports
extract_routed $out/6_final.spef
read_routed $out/6_final.spef {ss ff}
# The SDC is read again on the routed parasitics, as sign-off reads it, so
# that the port budgets count from the same register
read_constraints
set_propagated_clock [all_clocks]
report_stage 6_final
report_electrical 6_final
