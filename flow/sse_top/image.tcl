# =============================================================================
# image.tcl : sse_top layout picture of one stage
# =============================================================================

source flow/lib/open.tcl
read_slice_views
load_stage $::env(IMAGE_STAGE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

gui::set_display_controls "Layers/*" visible false
foreach layer $::env(IMAGE_LAYERS) { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 1600 [file normalize $out/images/$::env(IMAGE_STAGE).png]
exit
