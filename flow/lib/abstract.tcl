# =============================================================================
# abstract.tcl : LEF abstract and Liberty view of one corner
# =============================================================================
# One session per corner: with two corners loaded, the fast view would take
# the slow clock-to-output.

source flow/lib/asap7.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set out    $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set tag    [string toupper $corner]
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef [cell_lefs {L R SL}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }
foreach lib [cell_libs $tag $vts] { read_liberty $lib }
foreach name $macro_names { read_liberty [macro_lib $name] }
read_db $out/6_final.odb

# The view must not carry the port driver into every arc, so the SDC is read
# from a copy without set_driving_cell.
set copy $out/abstract_$corner.sdc
exec grep -v set_driving_cell $sdc_func > $copy
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
source $rc_tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

if {$corner eq "ss"} { write_abstract_lef -bloat_occupied_layers $out/$design.lef }
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
