# =============================================================================
# place.tcl : sse_top placement, chains and timing repair
# =============================================================================

source flow/lib/open.tcl
read_slice_views
load_stage 2_floorplan
read_constraints
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------- global placement
# The free area is a net of 12 um channels between large fixed slices. With
# the default bin grid (1.2 x 0.7 um bins) the placer diverged every time,
# so the bins are made about as coarse as a channel is narrow.
#
# The placer's own rebuffering stops on the two synchronized reset nets
# (RSZ-2008, no wire step options), so they are held untouched through
# global placement and buffered by repair_design afterwards.
set reset_nets [get_nets {core_reset_n apb_reset_n}]
set_dont_touch $reset_nets

# With the spine blockage on, the spine between the ends of the upper row
# is blocked while the logic is spread, and opened again before repair, so
# that only the repeaters of the long spine nets are legalized into its rows.
if {$place_spine_blockage} {
    set upper_boxes {}
    set lower_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        if {[$inst getOrient] eq "R0"} { lappend upper_boxes [$inst getBBox] } else { lappend lower_boxes [$inst getBBox] }
    }
    set spine_x0 [tcl::mathfunc::min {*}[lmap box $upper_boxes { $box xMin }]]
    set spine_x1 [tcl::mathfunc::max {*}[lmap box $upper_boxes { $box xMax }]]
    set spine_y0 [tcl::mathfunc::max {*}[lmap box $lower_boxes { $box yMax }]]
    set spine_y1 [tcl::mathfunc::min {*}[lmap box $upper_boxes { $box yMin }]]
    set spine_blockage [odb::dbBlockage_create $block $spine_x0 $spine_y0 $spine_x1 $spine_y1]
}

# ------------------------------------------------------------ central block
# The central modules are held to the areas listed, out of the middle gap
# above the keep-out, the spine's junction and the upper middle channel.
# Placed freely they spread along the spine, and their own nets then take
# the spine's horizontal tracks at the junction. Global placement spreads a
# region's cells over its bounding box and sees no slice inside it, so the
# areas must make one rectangle without slices (the gap with the junction).
if {$place_central_region} {
    source flow/sse_top/modules.tcl
    set labels [module_labels $block]
    set upper_boxes {}
    set lower_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        if {[$inst getOrient] eq "R0"} { lappend upper_boxes [$inst getBBox] } else { lappend lower_boxes [$inst getBBox] }
    }
    set upper_boxes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $upper_boxes]
    set lower_boxes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $lower_boxes]
    set gap_x0     [[lindex $lower_boxes 1] xMax]
    set gap_x1     [[lindex $lower_boxes 2] xMin]
    set channel_x0 [[lindex $upper_boxes 1] xMax]
    set channel_x1 [[lindex $upper_boxes 2] xMin]
    set spine_y0   [[lindex $lower_boxes 0] yMax]
    set spine_y1   [[lindex $upper_boxes 0] yMin]
    set core       [$block getCoreArea]

    set region [odb::dbRegion_create $block central_block]
    $region setRegionType INCLUSIVE
    set area_boxes [dict create \
        gap      [list $gap_x0 [expr {round($pll_size * $dbu)}] $gap_x1 $spine_y0] \
        junction [list $gap_x0 $spine_y0 $gap_x1 $spine_y1] \
        channel  [list $channel_x0 $spine_y1 $channel_x1 [$core yMax]]]
    foreach area $central_areas { odb::dbBox_create $region {*}[dict get $area_boxes $area] }
    set group [odb::dbGroup_create $region central_block]
    set members 0
    dict for {inst module} $labels {
        if {$module in $central_modules} {
            $group addInst $inst
            incr members
        }
    }
    puts "place: $members cells of $central_modules in the central region"

    # In timing-driven placement, nets that leave the region also stop the
    # placer's rebuffering with RSZ-2008, so they are held like the reset nets.
    set boundary_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set inside 0
        set outside [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getGroup] eq $group} { set inside 1 } else { set outside 1 }
        }
        if {$inside && $outside} { lappend boundary_nets $net }
    }
    foreach net $boundary_nets { $net setDoNotTouch 1 }
    puts "place: [llength $boundary_nets] nets leave the central region"
}

set place_options {}
if {$place_timing_driven} { lappend place_options -timing_driven }
if {$place_routability}   { lappend place_options -routability_driven }
global_placement {*}$place_options -density $place_density -bin_grid_count $place_bins \
    -pad_left 1 -pad_right 1
if {$place_spine_blockage} { odb::dbBlockage_destroy $spine_blockage }
unset_dont_touch $reset_nets
if {$place_central_region} { foreach net $boundary_nets { $net setDoNotTouch 0 } }
source flow/sse_top/scan_stitch.tcl

# ------------------------------------------------------ scan port repeaters
# The scan ports sit on the north edge over the upper middle channel. Repair
# buffers their long nets along a straight line over the slices, and the
# legalizer then moves those buffers into different channels, so that the
# wires between them cross a slice, where the top has no horizontal track.
# Each such net therefore gets fixed repeaters at the top, middle and foot
# of the channel, and repair only buffers the rest along the spine.
set core       [$block getCoreArea]
set upper_row  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master && [$inst getOrient] eq "R0"} { lappend upper_row [$inst getBBox] }
}
set upper_row [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $upper_row]
set repeater_x  [expr {([[lindex $upper_row 1] xMax] + [[lindex $upper_row 2] xMin]) / 2}]
set spine_top   [[lindex $upper_row 0] yMin]
set repeater_y  [list [expr {[$core yMax] - 2 * $dbu}] [expr {($spine_top + [$core yMax]) / 2}] [expr {$spine_top - 6 * $dbu}]]
set repeater_master [[ord::get_db] findMaster $scan_repeater]
set repeaters {}
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} continue
    set net [$bterm getNet]
    set far 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $repeater_x) > 30 * $dbu} { set far 1 }
    }
    if {!$far} continue

    # An input is repeated from the port down to its sinks, an output from
    # its driver up to the port. The wires in the channel stay untouched.
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set name  [string map {[ _ ] ""} [$bterm getName]]
    if {$input} {
        set sinks [$net getITerms]
        foreach iterm $sinks { $iterm disconnect }
        set heights $repeater_y
    } else {
        $bterm disconnect
        set heights [lreverse $repeater_y]
    }
    set previous $net
    set step 0
    foreach y $heights {
        set inst [odb::dbInst_create $block $repeater_master ${name}_repeater$step]
        $inst setLocation $repeater_x $y
        $inst setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_repeated$step]
        [$inst findITerm A] connect $previous
        [$inst findITerm Y] connect $next
        lappend repeaters $inst
        if {$input || $step > 0} { $previous setDoNotTouch 1 }
        set previous $next
        incr step
    }
    if {$input} {
        foreach iterm $sinks { $iterm connect $previous }
    } else {
        $bterm connect $previous
        $previous setDoNotTouch 1
    }
}
global_connect
puts "place: [llength $repeaters] scan port repeaters in the upper middle channel"
estimate_parasitics -placement

check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops > $out/reports/check_setup.rpt
set fh [open $out/reports/check_setup.rpt]
set findings [string trim [read $fh]]
close $fh
if {$findings ne ""} { puts "WARNING: check_setup: [lindex [split $findings \n] 0]" }

report_stage 3_1_global
save_stage 3_1_global

# --------------------------------------------------------------------- repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000

# --------------------------------------------------------------- port buffers
# Ports that repair left meeting logic get a buffer of their own
source flow/sse_top/port_buffers.tcl
buffer_bare_ports $port_buffer

# --------------------------------------------------------- detailed placement
# Repair puts some long-wire buffers over the slices. The legalizer may move
# a cell half a slice width to reach the nearest channel.
adopt_into_regions
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------- keep-out check
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set pll_x0 [expr {round(($die_width - $pll_size) / 2.0 * $dbu)}]
set pll_x1 [expr {round(($die_width + $pll_size) / 2.0 * $dbu)}]
set pll_y1 [expr {round($pll_size * $dbu)}]
set inside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $pll_x0 && [$box xMin] < $pll_x1 && [$box yMin] < $pll_y1} { lappend inside [$inst getName] }
}
puts "place: [llength $inside] instances inside the PLL keep-out"
if {[llength $inside]} { error "instances inside the PLL keep-out: [lrange $inside 0 9]" }

report_stage 3_place
save_stage 3_place
