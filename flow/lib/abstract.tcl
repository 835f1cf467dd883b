# =============================================================================
# abstract.tcl : LEF abstract and Liberty view of one corner
# =============================================================================
# One session per corner: with two corners loaded, the fast view would take
# the slow clock-to-output.

source flow/lib/asap7.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/extract.tcl
set out    $::env(FLOW_BUILD)
set views  $out/views
set corner [string toupper $::env(FLOW_CORNER)]
set stage  $::env(FLOW_VIEW_STAGE)
set routed [expr {$stage in {5_2_droute 5_route 6_final}}]
set_thread_count $::env(FLOW_THREADS)
file mkdir $views

# ------------------------------------------------------------------ libraries
read_lef $tech_lef
foreach lef [cell_lefs {L R SL}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
foreach lib [cell_libs $corner {L R SL}] { read_liberty $lib }
foreach name $macro_names { read_liberty [macro_lib $name] }
read_db $out/$stage.odb

# ---------------------------------------------------------------- constraints
# The view must not carry the port driver into every arc, so the SDC is read
# from a copy without set_driving_cell.
set copy $views/abstract_$corner.sdc
exec grep -v set_driving_cell $sdc_func > $copy
set ::clock_tree_built [expr {$stage in {4_cts 5_1_grt 5_2_droute 5_route 6_final}}]
read_sdc $copy

# ----------------------------------------------------------------- parasitics
source $rc_tcl
if {$routed} {
    extract_routed $views/${design}_$corner.spef
    read_routed $views/${design}_$corner.spef {}
} elseif {$stage ni {2_1_floorplan 2_floorplan}} {
    set_wire_rc -clock  -layer M5
    set_wire_rc -signal -layer M3
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------- views
# The LEF is corner-free and is written with the slow view
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts [exec python3 flow/lib/abstract_clip.py $views/$design.lef]
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: $design $corner from $stage"
