# =============================================================================
# floorplan.tcl : sse_slice floorplan
# =============================================================================

set dbu [$block getDbUnitsPerMicron]
proc um {value}  { return [expr {double($value) / $::dbu}] }
proc snap {value pitch} { return [expr {round(double($value) / $pitch) * $pitch}] }

# ------------------------------------------------------------------ core size
# Standard cells are counted after the scan swap and grown by the expected
# repair and clock tree area, then the macros are added.
set cell_area  0.0
set macro_area 0.0
set banks      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend banks $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set bank_width  [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
if {[llength $banks] != 8} { error "expected 8 SRAM banks, found [llength $banks]" }

set core_area   [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]
set core_width  [snap [expr {sqrt($core_area / $aspect_ratio)}] 0.432]
set core_height [snap [expr {$core_width * $aspect_ratio}] 0.270]
if {[info exists core_size]} {
    puts [format "floorplan: netlist asks for %.2f x %.2f um, core held at %s" $core_width $core_height $core_size]
    lassign $core_size core_width core_height
}
set margin_x    1.080
set margin_y    1.080
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tracks_tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# --------------------------------------------------------------------- banks
# Two rows of four flush with the north edge. Each pair faces one vertical
# bank street with its pin edge, and every bank turns its address end south
# towards the loop block: R180 west of a street, MX east of it.
proc bank_index {inst} {
    regexp {(\d+)\D*$} [regsub {/[^/]*$} [$inst getName] ""] -> index
    return $index
}
set banks [lsort -command {apply {{a b} { expr {[bank_index $a] - [bank_index $b]} }}} $banks]

set core_x0 $margin_x
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set gap_middle [expr {$core_width - 4 * $bank_width - 2 * $street_width}]
if {$gap_middle < 0} { error "core too narrow for four banks and two streets" }

set column_x [list \
    $core_x0 \
    [expr {$core_x0 + $bank_width + $street_width}] \
    [expr {$core_x1 - 2 * $bank_width - $street_width}] \
    [expr {$core_x1 - $bank_width}]]
set column_orient {R180 MX R180 MX}

# Pins sit 0.060 um + k x 0.288 um from the macro's edge, so the row origins
# are chosen to put every pin centre on an M4 track. The rows stand two halos
# apart: abutted, the northmost read-data pin of a lower bank could only be
# reached on M4 within spacing of the bank above it.
set row_gap [expr {2 * $macro_halo}]
set row_y [list \
    [expr {floor(($core_y1 - $bank_height) / 0.048) * 0.048 + 0.024}] \
    [expr {floor(($core_y1 - 2 * $bank_height - $row_gap) / 0.048) * 0.048 + 0.024}]]
if {[lindex $row_y 0] + $bank_height > $core_y1} {
    lset row_y 0 [expr {[lindex $row_y 0] - 0.048}]
    lset row_y 1 [expr {[lindex $row_y 1] - 0.048}]
}
if {[lindex $row_y 1] + $bank_height + $row_gap > [lindex $row_y 0]} {
    lset row_y 1 [expr {[lindex $row_y 1] - 0.048}]
}

# Bank b is in row b div 4 (0 north) and column b mod 4 (0 west)
foreach inst $banks {
    set index  [bank_index $inst]
    set column [expr {$index % 4}]
    set row    [expr {$index / 4}]
    set x [snap [lindex $column_x $column] 0.054]
    if {$column == 3} { set x [expr {floor(($core_x1 - $bank_width) / 0.054) * 0.054}] }
    place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] \
        -orientation [lindex $column_orient $column]
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------ narrow channels
# A channel too narrow for a useful row of logic gets a soft blockage, so the
# placer leaves it to buffers and the router.
set min_channel 6.0
set bank_bottom [lindex $row_y 1]
set channels [list \
    [list $core_x0 [expr {$core_x0 + $bank_width + $street_width}]] \
    [list [expr {$core_x0 + 2 * $bank_width + $street_width}] [expr {$core_x1 - 2 * $bank_width - $street_width}]] \
    [list [expr {$core_x1 - $bank_width - $street_width}] [expr {$core_x1 - $bank_width}]]]
set soft 0
foreach {low high} [concat {*}$channels] {
    if {$high - $low >= $min_channel} continue
    set blockage [odb::dbBlockage_create $block [expr {round($low * $dbu)}] [expr {round($bank_bottom * $dbu)}] \
        [expr {round($high * $dbu)}] [expr {round($core_y1 * $dbu)}]]
    $blockage setSoft
    incr soft
}
puts "floorplan: middle gap [format %.2f $gap_middle] um, $soft soft blockages"

# ---------------------------------------------------------------- loop block
# The loop block gets a fence at the centre just below the bank rows, spanning
# street to street. It is sized for a low fill so that the arbiter ECO and the
# loop's own repair find room in place.
set netlist [open $out/1_synth.v]
set text [read $netlist]
close $netlist
if {![regexp "\\n\\s*(\\\\?\\S*$loop_module\\S*)\\s+(\\\\?\\S+)\\s*\\(" $text -> loop_master loop_instance]} {
    error "no instance of $loop_module in the netlist"
}
set loop_instance [string trimleft $loop_instance \\]
set loop_cells {}
set loop_area 0.0
foreach inst [$block getInsts] {
    if {[string first "$loop_instance/" [$inst getName]] != 0} continue
    lappend loop_cells $inst
    set master [$inst getMaster]
    set loop_area [expr {$loop_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set loop_x0 [expr {[lindex $column_x 0] + $bank_width + $street_width / 2}]
set loop_x1 [expr {[lindex $column_x 3] - $street_width / 2}]
set loop_height [snap [expr {max(8.0, $loop_area * $cell_growth / $loop_utilization / ($loop_x1 - $loop_x0))}] 0.270]
set loop_y1 [expr {floor(($bank_bottom - $macro_halo - $margin_y) / 0.270) * 0.270 + $margin_y}]
set loop_y0 [expr {$loop_y1 - $loop_height}]

set region [odb::dbRegion_create $block loop_block]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($loop_x0 * $dbu)}] [expr {round($loop_y0 * $dbu)}] \
    [expr {round($loop_x1 * $dbu)}] [expr {round($loop_y1 * $dbu)}]
set group [odb::dbGroup_create $region loop_block]
foreach inst $loop_cells { $group addInst $inst }
puts [format "floorplan: loop block %s, %d cells, %.0f um2 in %.1f x %.1f um" \
    $loop_instance [llength $loop_cells] $loop_area [expr {$loop_x1 - $loop_x0}] $loop_height]

# ----------------------------------------------------------------------- pins
# Every pin is on the south (spine) edge on M5. The sample stream enters at the
# west end beside the front end, peak records leave east of the clock, which
# is at the middle. Each chain's pins sit under the strip that it stitches.
set width $die_width
proc pin_span {pins from to} {
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$from * $::width}] [expr {$to * $::width}]] \
        -group -order -pin_names $pins
}

place_pin -pin_name $clock_port -layer M5 -location [list [expr {[snap [expr {$die_width / 2}] 0.048] + 0.012}] 0] \
    -pin_size {0.024 0.192}

pin_span {smp_valid smp_ctrl smp_data*}               0.02 0.11
pin_span {cfg_we cfg_addr* cfg_wdata*}                0.14 0.30
pin_span {core_rst_n scan_en scan_mode}               0.30 0.36
pin_span {peak_ready peak_valid peak_last peak_data*} 0.64 0.86
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set centre [expr {($chain + 0.5) / $scan_chains}]
    pin_span [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$centre - 0.01}] [expr {$centre + 0.01}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# -------------------------------------------------------------------- taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# -------------------------------------------------------------------- ties
set vt [lindex $synth_vts 0]
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$vt/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$vt/H] 0]
