# =============================================================================
# route_probe.tcl : detailed route of an edge-short probe
# =============================================================================
# PROBE_CASE names a folder with probe.def and probe.guide (make_probe.py),
# PROBE_OUT the folder for the router's report and database. The slice
# abstract is the copy beside this file unless PROBE_SLICE_LEF names another.

set here     [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set case     $::env(PROBE_CASE)
set probe    $::env(PROBE_OUT)
set slice_lef [expr {[info exists ::env(PROBE_SLICE_LEF)] ? $::env(PROBE_SLICE_LEF) : "$here/sse_slice.lef"}]
file mkdir $probe
set_thread_count 2

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $slice_lef
read_def $case/probe.def
read_guides $case/probe.guide
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $probe/probe_drc.rpt -droute_end_iter 64 -verbose 1
write_db $probe/probe.odb

# ------------------------------------------------------------- M6 and M7 vias
# Each M6-M7 via with its landing's distance to the nearest slice blockage
# on M6 (negative: inside it)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set edges {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set origin [$inst getBBox]
    foreach obs [$master getObstructions] {
        if {[$obs getTechLayer] ne $m6} continue
        # the probe's slices are placed R0 or MX, so x maps directly
        set x1 [expr {[$origin xMin] + [$obs xMin]}]
        set x2 [expr {[$origin xMin] + [$obs xMax]}]
        if {[$inst getOrient] eq "MX"} {
            set y1 [expr {[$origin yMax] - [$obs yMax]}]
            set y2 [expr {[$origin yMax] - [$obs yMin]}]
        } else {
            set y1 [expr {[$origin yMin] + [$obs yMin]}]
            set y2 [expr {[$origin yMin] + [$obs yMax]}]
        }
        lappend edges [list [$inst getName] $x1 $y1 $x2 $y2]
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        if {$op == 4} { set point [$decoder getPoint] }
        if {$op == 7 && [[$decoder getTechVia] getName] eq "VIA67"} {
            lassign $point x y
            foreach edge $edges {
                lassign $edge slice x1 y1 x2 y2
                if {$y < $y1 || $y > $y2} continue
                # landing is 54 nm wide (VIA67 M6 enclosure)
                set gap [expr {max($x1 - ($x + 27), ($x - 27) - $x2)}]
                if {abs($gap) > 2000} continue
                puts [format "probe: %s VIA67 at %.3f %.3f, M6 landing %.3f um from %s's blockage" \
                    [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$gap / 1000.0}] $slice]
            }
        }
    }
}
set fh [open $probe/probe_drc.rpt]
set markers [regexp -all {violation type:} [read $fh]]
close $fh
puts "probe: $markers markers in $probe/probe_drc.rpt"
