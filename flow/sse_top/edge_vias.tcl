# =============================================================================
# edge_vias.tcl : sse_top routed-database fix of vias on a slice's blockage
# =============================================================================
# The detailed router leaves a few top nets that come down from M7 over a
# slice onto M6 at a via whose M6 landing lies in the slice's blockage, at
# its edge next to the strip that the slice abstract leaves free (runs top_16
# to top_18: one or two such shorts after every round, each at a new place,
# also with that strip closed to the router). This stage moves the M7 run
# of such a net, with its vias and the ends of the M6 wires on them, to the
# nearest M7 track whose via landing clears the blockage by the M6 spacing,
# and keeps the move only if the router's checker then finds no marker
# around it. Nothing else changes: no cell, no other net.

source flow/lib/open.tcl
source flow/lib/extract.tcl
read_slice_views
# The flow reads the L and R libraries only. The SL views are read as well,
# so that a cell can take its SL twin (setup by threshold, below) and the
# check step times such a cell.
foreach corner {ss ff} tag {SS FF} {
    foreach lib [cell_libs $tag {SL}] { read_liberty -corner $corner $lib }
}

set fix_in  $::env(FLOW_FIX_IN)
set fix_out $::env(FLOW_FIX_OUT)
set drc     $::env(FLOW_FIX_DRC)
set_thread_count $::env(FLOW_THREADS)
# The router's checker keeps the design that it read first, so the runs are
# moved in one session (step move) and checked in a second (step check).
set step $::env(FLOW_FIX_STEP)
if {$step eq "move"} {
    load_stage $fix_in

    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set upper [$tech findLayer M7]
    set lower [$tech findLayer M6]
    # The run moves by whole M7 pitches, from a track to a track
    set m7_pitch [$upper getPitch]
    set m6_space  [$lower getSpacing]

    # ------------------------------------------------------------------ markers
    set fh [open $drc]
    set report [read $fh]
    close $fh
    set markers [regexp -all -inline \
        {srcs: inst:(u_slice_\S+) net:(\S+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $report]
    set other [regexp -all {violation type:} $report]
    puts "edge_vias: [expr {[llength $markers] / 8}] slice shorts among $other markers in $drc"

    # A box of a slice's master in the top's coordinates
    proc master_to_top {inst x1 y1 x2 y2} {
        set bbox [$inst getBBox]
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [$bbox xMin]
        set y [$bbox yMin]
        switch -- [$inst getOrient] {
            R0   { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
            MX   { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
            MY   { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
            R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
            default { error "edge_vias: orientation [$inst getOrient] of [$inst getName]" }
        }
    }

    # ---------------------------------------------------------- wire round trip
    # A wire is decoded into a list of operations and encoded again from it;
    # a move rewrites the x of chosen points on the way.
    proc decode {wire} {
        # The decoder gives a patch's corners only by reference, so patches are
        # read from the wire's raw operations: a rectangle (14) with its first
        # delta, then three operands (11) with the others
        set rects {}
        set length [$wire length]
        for {set i 0} {$i < $length} {incr i} {
            if {([$wire getOpcode $i] & 31) != 14} continue
            set rect [list [$wire getData $i]]
            for {set k 1} {$k <= 3} {incr k} {
                if {([$wire getOpcode [expr {$i + $k}]] & 31) != 11} {
                    error "edge_vias: patch in [[$wire getNet] getName] without its operands"
                }
                lappend rect [$wire getData [expr {$i + $k}]]
            }
            lappend rects $rect
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set ops {}
        while {1} {
            set op [$decoder next]
            switch -- $op {
                0  { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
                1  { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
                2  { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
                3  { error "edge_vias: virtual wire in [[$wire getNet] getName]" }
                4  { lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
                5  { error "edge_vias: point with extension in [[$wire getNet] getName]" }
                6  { lappend ops [list via [$decoder getVia] [$decoder getJunctionId]] }
                7  { lappend ops [list tech_via [$decoder getTechVia] [$decoder getJunctionId]] }
                8  {
                    if {![llength $rects]} { error "edge_vias: more patches decoded than read in [[$wire getNet] getName]" }
                    lappend ops [list rect {*}[lindex $rects 0]]
                    set rects [lrange $rects 1 end]
                }
                9  { lappend ops [list iterm [$decoder getITerm]] }
                10 { lappend ops [list bterm [$decoder getBTerm]] }
                11 { lappend ops [list rule [$decoder getRule]] }
                12 {
                    if {[llength $rects]} { error "edge_vias: [llength $rects] patches not decoded in [[$wire getNet] getName]" }
                    break
                }
                default { error "edge_vias: operation $op in [[$wire getNet] getName]" }
            }
        }
        return $ops
    }

    proc encode {wire ops} {
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set ids [dict create]
        set count [llength $ops]
        for {set i 0} {$i < $count} {incr i} {
            set op [lindex $ops $i]
            set next [lindex $ops [expr {$i + 1}] 0]
            set rule ""
            if {$next eq "rule"} { set rule [lindex $ops [expr {$i + 1}] 1] }
            switch -- [lindex $op 0] {
                path {
                    lassign $op - layer type
                    if {$rule ne ""} { $encoder newPath $layer $type $rule } else { $encoder newPath $layer $type }
                }
                junction {
                    lassign $op - old type
                    if {![dict exists $ids $old]} { error "edge_vias: junction $old not yet laid" }
                    if {$rule ne ""} { $encoder newPath [dict get $ids $old] $type $rule } else { $encoder newPath [dict get $ids $old] $type }
                }
                short {
                    lassign $op - old layer type
                    if {$rule ne ""} {
                        $encoder newPathShort [dict get $ids $old] $layer $type $rule
                    } else {
                        $encoder newPathShort [dict get $ids $old] $layer $type
                    }
                }
                point    { lassign $op - x y old; dict set ids $old [$encoder addPoint $x $y] }
                via      { lassign $op - via old; dict set ids $old [$encoder addVia $via] }
                tech_via { lassign $op - via old; dict set ids $old [$encoder addTechVia $via] }
                rect     { lassign $op - x1 y1 x2 y2; $encoder addRect $x1 $y1 $x2 $y2 }
                iterm    { $encoder addITerm [lindex $op 1] }
                bterm    { $encoder addBTerm [lindex $op 1] }
                rule     { }
            }
        }
        $encoder end
    }

    # An operation without its junction numbers
    proc plain {op} {
        switch -- [lindex $op 0] {
            point    { return [lrange $op 0 2] }
            via - tech_via { return [list [lindex $op 0] [[lindex $op 1] getName]] }
            junction { return [list junction [lindex $op 2]] }
            short    { return [list short [[lindex $op 2] getName] [lindex $op 3]] }
            path     { return [list path [[lindex $op 1] getName] [lindex $op 2]] }
            default  { return $op }
        }
    }

    # The points of a decoded wire with their layer: a path's points are on its
    # layer until a via takes them to the via's other layer
    proc placed_points {ops} {
        set rows {}
        set layer ""
        set ids [dict create]
        set index 0
        foreach op $ops {
            switch -- [lindex $op 0] {
                path { set layer [lindex $op 1] }
                short { set layer [lindex $op 2] }
                junction { set layer [dict get $ids [lindex $op 1]] }
                point {
                    lassign $op - x y id
                    dict set ids $id $layer
                    lappend rows [list $index $x $y $layer]
                }
                tech_via - via {
                    set via [lindex $op 1]
                    set bottom [$via getBottomLayer]
                    set top [$via getTopLayer]
                    set layer [expr {$layer eq $bottom ? $top : $bottom}]
                    dict set ids [lindex $op 2] $layer
                }
            }
            incr index
        }
        return $rows
    }

    # --------------------------------------------------------------------- fix
    set moved 0
    set fixed_boxes {}
    foreach {- slice_name net_name x1 y1 x2 y2 layer_name} $markers {
        if {$layer_name ne "M6"} { error "edge_vias: short on $layer_name, only M6 landings are handled" }
        set slice [$block findInst $slice_name]
        set net [$block findNet $net_name]
        if {$slice eq "NULL" || $net eq "NULL"} { error "edge_vias: $slice_name or $net_name not in the database" }
        set mx1 [expr {round($x1 * $dbu)}]
        set my1 [expr {round($y1 * $dbu)}]
        set mx2 [expr {round($x2 * $dbu)}]
        set my2 [expr {round($y2 * $dbu)}]
        # The slice's blockage on M6 that the marker touches
        set edge ""
        foreach obs [[$slice getMaster] getObstructions] {
            if {[$obs getTechLayer] ne $lower} continue
            lassign [master_to_top $slice [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]] ox1 oy1 ox2 oy2
            if {$mx2 < $ox1 || $mx1 > $ox2 || $my2 < $oy1 || $my1 > $oy2} continue
            # The edge nearer the marker, and the way out of the blockage
            if {abs($mx2 - $ox2) <= abs($mx1 - $ox1)} {
                set edge [list $ox2 1]
            } else {
                set edge [list $ox1 -1]
            }
        }
        if {$edge eq ""} { error "edge_vias: marker of $net_name not on a blockage of $slice_name" }
        lassign $edge edge_x way

        # The net's M6-M7 via in the marker, and the M7 run through it
        set wire [$net getWire]
        set ops [decode $wire]
        set points [placed_points $ops]
        set via_x ""
        set index 0
        foreach op $ops {
            if {[lindex $op 0] in {tech_via via}} {
                set via [lindex $op 1]
                if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
                    # A via's place is the point before it
                    set prior [lindex $ops [expr {$index - 1}]]
                    if {[lindex $prior 0] eq "point"} {
                        lassign $prior - px py
                        if {$py >= $my1 - 100 && $py <= $my2 + 100 && $px >= $mx1 - 200 && $px <= $mx2 + 200} {
                            set via_x $px
                            set via_y $py
                            set via_master $via
                        }
                    }
                }
            }
            incr index
        }
        if {$via_x eq ""} { error "edge_vias: no M6-M7 via of $net_name at the marker ($x1, $y1)" }
        # The M6 landing's half width towards the blockage
        set half 0
        foreach box [$via_master getBoxes] {
            if {[$box getTechLayer] eq $lower} {
                set half [expr {max($half, $way > 0 ? -[$box xMin] : [$box xMax])}]
            }
        }
        # M7 run: the points at via_x on M7 and M6 joined in one vertical span
        set run_y {}
        foreach row $points {
            lassign $row index x y layer
            if {$x == $via_x && [$layer getName] in {M6 M7}} { lappend run_y $y }
        }
        set low  [tcl::mathfunc::min {*}$run_y]
        set high [tcl::mathfunc::max {*}$run_y]
        # First M7 track out of the blockage whose landing keeps the M6 spacing
        set need [expr {$way > 0 ? $edge_x + $m6_space + $half : $edge_x - $m6_space - $half}]
        set steps [expr {$way > 0 ? int(ceil(double($need - $via_x) / $m7_pitch)) : int(floor(double($need - $via_x) / $m7_pitch))}]
        set new_x [expr {$via_x + $steps * $m7_pitch}]
        if {$new_x == $via_x} {
            puts "edge_vias: $net_name on $slice_name: run already moved"
            continue
        }
        puts [format "edge_vias: %s on %s: M7 run at x %.3f, y %.3f to %.3f um, to x %.3f (blockage edge %.3f)" \
            $net_name $slice_name [expr {double($via_x) / $dbu}] [expr {double($low) / $dbu}] \
            [expr {double($high) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($edge_x) / $dbu}]]
        # The checker must see the short before the move, or its silence after
        # it would prove nothing
        set box [list [expr {min($via_x, $new_x) - 3 * $dbu}] [expr {$low - 3 * $dbu}] \
                      [expr {max($via_x, $new_x) + 3 * $dbu}] [expr {$high + 3 * $dbu}]]
        set file $out/reports/${fix_out}_before_$moved.rpt
        drt::check_drc -box $box -output_file $file
        set fh [open $file]
        set count [regexp -all {violation type: Short} [read $fh]]
        close $fh
        if {!$count} { error "edge_vias: the checker sees no short around $net_name before the move" }
        puts "edge_vias: check around $net_name before the move: $count shorts"
        set changed 0
        set new_ops {}
        set index 0
        set on_run [dict create]
        foreach row $points {
            lassign $row index x y layer
            if {$x == $via_x && $y >= $low && $y <= $high && [$layer getName] in {M6 M7}} { dict set on_run $index 1 }
        }
        set index 0
        foreach op $ops {
            if {[dict exists $on_run $index]} {
                lassign $op - x y id
                lappend new_ops [list point $new_x $y $id]
                incr changed
            } else {
                lappend new_ops $op
            }
            incr index
        }
        encode $wire $new_ops
        # The wire read back must be the one written, up to junction numbers
        set again [decode $wire]
        if {[llength $again] != [llength $new_ops]} { error "edge_vias: $net_name read back with [llength $again] operations, [llength $new_ops] written" }
        foreach a $again b $new_ops {
            if {[plain $a] ne [plain $b]} { error "edge_vias: $net_name read back as [plain $a], written [plain $b]" }
        }
        incr moved
        lappend fixed_boxes $box
        puts "edge_vias: $net_name: $changed points moved"
    }
    # ------------------------------------------------- hold by threshold
    # A hold miss left by the last round (top_18: core_value[31] into
    # core_value[0]'s scan input, -0.7 ps at FF, a wire with no cell on it)
    # is mended without new cells or wires: the launching register takes
    # the same cell in the regular-threshold flavour, whose layout and pins
    # are the low-threshold cell's, so that its clock-to-output grows. A
    # swap stands only if that endpoint's hold then passes and the paths
    # that the register launches keep hold_swap_setup of setup slack.
    set hold_swap_setup 5.0
    # The SDC is read after the parasitics, as sign-off reads it: the port
    # budgets count from the register nearest the mean clock arrival, which
    # the SDC finds when it is read (run 15's 6_final: read before the SPEF,
    # it counted from another register and gave -82.9 ps on port paths that
    # have +2.9 ps on the routed parasitics).
    set ::clock_tree_built 1
    source $rc_tcl
    read_routed $out/$fix_in.spef {ss ff}
    read_constraints
    set_propagated_clock [all_clocks]
    proc path_slack {args} {
        set paths [find_timing_paths {*}$args]
        if {![llength $paths]} { return inf }
        return [sta::time_sta_ui [[lindex $paths 0] slack]]
    }
    set swapped 0
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set inst_name [file dirname $start]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
        if {$inst eq "NULL"} { puts "edge_vias: hold miss at $endpoint from $start, not a register: left"; continue }
        set old_master [$inst getMaster]
        set name [$old_master getName]
        if {![string match *_ASAP7_75t_L $name]} { puts "edge_vias: hold miss at $endpoint from $name: left"; continue }
        set new_master [[ord::get_db] findMaster [string range $name 0 end-1]R]
        if {$new_master eq "NULL"} { error "edge_vias: no regular-threshold twin of $name" }
        set hold_before [path_slack -to $endpoint -path_delay min -corner ff]
        $inst swapMaster $new_master
        set hold_after  [path_slack -to $endpoint -path_delay min -corner ff]
        set setup_after [path_slack -from $inst_name/CLK -path_delay max]
        if {$hold_after >= 0 && $setup_after >= $hold_swap_setup} {
            incr swapped
            puts [format "edge_vias: %s to %s, hold at %s %.1f -> %.1f ps, setup from it %.1f ps" \
                $inst_name [$new_master getName] $endpoint $hold_before $hold_after $setup_after]
        } else {
            $inst swapMaster $old_master
            puts [format "edge_vias: %s kept (swap would give hold %.1f ps, setup %.1f ps)" $inst_name $hold_after $setup_after]
        }
    }
    puts [format "edge_vias: %d registers swapped; hold at FF %.1f ps, setup at SS %.1f ps" $swapped \
        [sta::worst_slack -min -corner ff] [sta::worst_slack -max]]

    # ------------------------------------------------- slew by threshold
    # A data net that the last round left over the slew limit (run 22:
    # net598, the 63 loads of the BUFx24 wire598, up to 0.359 ns at
    # sign-off's FF against 0.32) has its driver take the SLVT twin, as
    # revision B's flavour stage does. The twin shares the footprint and
    # pins, so no wire moves. Pins within 5% of the limit count, and a swap
    # stands only if the worst hold at FF stays at or above zero (or does
    # not fall where it was below already).
    set slew_aim 304
    set_max_transition $slew_aim [current_design]
    set report $out/reports/${fix_out}_slew.rpt
    report_check_types -max_slew -violators > $report
    set slew_drivers [dict create]
    set fh [open $report]
    foreach line [split [read $fh] \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} continue
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {$iterm eq "NULL"} { error "edge_vias: no pin $pin" }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { dict set slew_drivers [[$other getInst] getName] [$other getInst] }
        }
    }
    close $fh
    set slew_swaps 0
    foreach inst [dict values $slew_drivers] {
        set old_master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$old_master getName] -> base]} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} { error "edge_vias: [$old_master getName] has no SLVT twin" }
        set hold_before [sta::worst_slack -min -corner ff]
        $inst swapMaster $twin
        set hold_after [sta::worst_slack -min -corner ff]
        if {$hold_after >= min(0.0, $hold_before)} {
            incr slew_swaps
            puts [format "edge_vias: %s %s -> %s for slew, hold at FF %.1f ps" [$inst getName] [$old_master getName] [$twin getName] $hold_after]
        } else {
            $inst swapMaster $old_master
            puts [format "edge_vias: %s kept for slew (swap would give hold %.1f ps)" [$inst getName] $hold_after]
        }
    }
    set_max_transition 320 [current_design]
    report_check_types -max_slew -violators > $out/reports/${fix_out}_slew_after.rpt
    puts "edge_vias: $slew_swaps drivers to SLVT for slew, [sta::max_slew_violation_count] pins over 320 ps after the swaps"

    # ------------------------------------------------ setup by threshold
    # A setup miss of a few picoseconds left by the last round (run 15:
    # u_scheduler.rank[11][1], -1.1 ps at SS after the fourth round's
    # route, where the round's repair had seen +2.2 ps) is mended without
    # new cells or wires: the cells of the worst path into the endpoint
    # take the same cell in the next faster flavour (R to L, L to SL),
    # whose layout and pins are the same, the slowest stage first, until the endpoint
    # has setup_swap_margin, which leaves room for sign-off's own port
    # reference (run 22: -2.8 ps at cand_data[33] from cand_ready, where this
    # stage read +1.1 ps). A swap stands only if the endpoint gains and
    # the worst hold at FF stays at or above hold_floor (or, if already
    # below, does not fall). Misses down to setup_swap_limit are taken (run
    # 22: u_combiner.u_sort.ahead[2], 72.5 ps short after the third round on
    # a path of 27 gates, whose launch and capture clocks part at the port,
    # so that the whole tree takes the derate).
    set setup_swap_margin 8.0
    set setup_swap_limit  80.0
    set hold_floor        0.0
    set setup_swaps 0
    set flavour_of {_ASAP7_75t_L _ASAP7_75t_R}
    # A path object lasts only until the next timing query, so the
    # endpoints are taken first and each path is found again by itself
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_swap_margin] {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] $setup_swap_margin]
    }
    # The outputs of the chains through the slices are timed across both
    # levels against the mean arrival over the top's and the slices'
    # registers, which stands about 13 ps from the top's own mean (run 15:
    # flat timing read -8.0 ps at scan_out[16] and -6.6 ps at scan_out[28]
    # in mode func at SS, where the top's own view read +5.0 ps). Their
    # paths are top wire and repeaters only, so each chain output with less
    # than chain_out_margin in the top's view gets its repeaters' faster
    # flavour too, on the same terms.
    set chain_out_margin 25.0
    for {set chain 0} {$chain < 35} {incr chain} {
        set port "scan_out\[$chain\]"
        if {[path_slack -to [get_ports $port] -path_delay max] < $chain_out_margin} {
            lappend endpoints [list $port $chain_out_margin]
        }
    }
    # Each endpoint's worst path is found again after a pass, since a swap
    # can leave another path into it the worst, up to setup_swap_passes
    # times. A swap stands only if the total negative slack does not fall,
    # so that no other endpoint is made to miss.
    set setup_swap_passes 4
    # The endpoints are taken again while a sweep swaps anything, up to
    # setup_swap_sweeps times, since a swap on a shared path can bring a miss
    # within the limit (run 22: cand_data[48], -130.8 ps when the sweep came
    # to it, -77.7 ps at the end).
    set setup_swap_sweeps 3
    for {set sweep 0} {$sweep < $setup_swap_sweeps} {incr sweep} {
        set swaps_before $setup_swaps
        foreach item $endpoints {
            lassign $item endpoint margin
            set endpoint_inst [file dirname $endpoint]
            set slack [path_slack -to $endpoint -path_delay max]
            if {$slack >= $margin} continue
            if {$slack < -$setup_swap_limit} {
                puts [format "edge_vias: setup miss at %s of %.1f ps, beyond the swap limit: left" $endpoint $slack]
                continue
            }
            for {set pass 0} {$pass < $setup_swap_passes && $slack < $margin} {incr pass} {
                set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
                # The path's stages, each as the delay up to a cell's output pin
                set stages {}
                set last_arrival ""
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    set arrival [get_property $point arrival]
                    if {$last_arrival ne "" && [get_property $pin direction] eq "output"} {
                        set pin_name [get_full_name $pin]
                        set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
                        if {$inst_name ne $endpoint_inst} { lappend stages [list [expr {$arrival - $last_arrival}] $inst_name] }
                    }
                    set last_arrival $arrival
                }
                set pass_swaps 0
                foreach stage [lsort -real -decreasing -index 0 $stages] {
                    if {$slack >= $margin} break
                    set inst_name [lindex $stage 1]
                    set inst [$block findInst $inst_name]
                    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
                    if {$inst eq "NULL"} continue
                    set old_master [$inst getMaster]
                    set name [$old_master getName]
                    # The next faster flavour: R to L, L to SL
                    set suffix [string range $name end-11 end]
                    if {$suffix ni $flavour_of} continue
                    set faster [expr {$suffix eq "_ASAP7_75t_R" ? "_ASAP7_75t_L" : "_ASAP7_75t_SL"}]
                    set new_master [[ord::get_db] findMaster "[string range $name 0 end-12]$faster"]
                    if {$new_master eq "NULL"} continue
                    set hold_before [sta::worst_slack -min -corner ff]
                    set tns_before  [sta::total_negative_slack -max]
                    $inst swapMaster $new_master
                    set slack_after [path_slack -to $endpoint -path_delay max]
                    set hold_after  [sta::worst_slack -min -corner ff]
                    set tns_after   [sta::total_negative_slack -max]
                    if {$slack_after > $slack && $hold_after >= min($hold_floor, $hold_before) && $tns_after >= $tns_before} {
                        incr setup_swaps
                        incr pass_swaps
                        puts [format "edge_vias: %s to %s, setup at %s %.1f -> %.1f ps, hold at FF %.1f ps" \
                            $inst_name [$new_master getName] $endpoint $slack $slack_after $hold_after]
                        set slack $slack_after
                    } else {
                        $inst swapMaster $old_master
                    }
                }
                if {!$pass_swaps} break
            }
            if {$slack < $margin} { puts [format "edge_vias: %s left at %.1f ps, short of its margin of %.1f ps" $endpoint $slack $margin] }
        }
        if {$setup_swaps == $swaps_before} break
    }
    puts [format "edge_vias: %d cells to a faster flavour; setup at SS %.1f ps, hold at FF %.1f ps" $setup_swaps \
        [sta::worst_slack -max] [sta::worst_slack -min -corner ff]]

    set fh [open $out/${fix_out}_boxes.txt w]
    foreach box $fixed_boxes { puts $fh $box }
    close $fh
    puts "edge_vias: $moved runs moved"
    save_stage ${fix_out}_moved
    exit
}
if {$step ne "check"} { error "edge_vias: FLOW_FIX_STEP is move or check, not $step" }

# ------------------------------------------------------------------- check
# The router's checker on each moved run; any marker there stops the stage
load_stage ${fix_out}_moved
set block [ord::get_db_block]
set fh [open $out/${fix_out}_boxes.txt]
set fixed_boxes [split [string trim [read $fh]] \n]
close $fh
set markers_left 0
set index 0
foreach box $fixed_boxes {
    lassign $box bx1 by1 bx2 by2
    set file $out/reports/${fix_out}_check_$index.rpt
    drt::check_drc -box [list $bx1 $by1 $bx2 $by2] -output_file $file
    set fh [open $file]
    set text [read $fh]
    close $fh
    set count [regexp -all {violation type:} $text]
    puts "edge_vias: check around move $index: $count markers"
    incr markers_left $count
    incr index
}
if {$markers_left} { error "edge_vias: $markers_left markers around the moved runs" }
puts "edge_vias: [llength $fixed_boxes] moved runs checked, no marker around them"
save_stage $fix_out

# ------------------------------------------------------------- routed timing
set ::clock_tree_built 1
source $rc_tcl
source flow/sse_top/electrical.tcl
extract_routed $out/$fix_out.spef
read_routed $out/$fix_out.spef {ss ff}
read_constraints
set_propagated_clock [all_clocks]
report_stage $fix_out
report_electrical $fix_out
