# =============================================================================
# edge_fix.tcl : global-route keep-out at the slices' blockage edges
# =============================================================================
# The slice abstract blocks M1 to M6 and leaves a strip of about 1 um free
# along each side edge, while the top routes M7 over the whole slice. The
# global router's gcells (570 nm from the die's origin) do not follow those
# edges, so the gcell column that holds an edge lies mostly over the
# blockage and keeps its full M7 capacity. Where a guide changes layer
# between M7 and M6 in such a column, no via of the column is legal: each
# M6 landing falls inside the blockage or within its wide-metal spacing
# (0.072 um), and the M5 tracks there are as close. At slices a1_r1 and
# a2_r1 the detailed router laid the via inside the blockage and kept that
# short to its last iteration (run top_19).
#
# The columns are therefore closed on M5 and M7, over the blockage's
# height, for the global router only: obstructions are laid before global
# routing and taken out before the detailed router reads the database. A
# region adjustment of 1.0 does not serve, since the global router leaves
# the first column of a region at full capacity.

# Grid of a routed database, else the one the global router draws
set ::edge_gcell_default 570
set ::edge_layers        {M5 M7}

proc edge_gcell_step {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} { return $::edge_gcell_default }
    set columns [$grid getGridX]
    return [expr {[lindex $columns 1] - [lindex $columns 0]}]
}

# A box of a slice's master in the top's coordinates
proc edge_master_to_top {inst x1 y1 x2 y2} {
    set bbox   [$inst getBBox]
    set x      [$bbox xMin]
    set y      [$bbox yMin]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch -- [$inst getOrient] {
        R0   { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
        MX   { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
        MY   { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
        R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
        default { error "edge_fix: orientation [$inst getOrient] of [$inst getName]" }
    }
}

# ---------------------------------------------------------- closed columns
# Returns one {slice x1 y1 x2 y2} per gcell column that a slice's M6
# blockage edge splits, in database units
proc slice_edge_columns {} {
    set block [ord::get_db_block]
    set m6    [[ord::get_db_tech] findLayer M6]
    set step  [edge_gcell_step]
    set die   [$block getDieArea]
    set columns {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach obs [$master getObstructions] {
            if {[$obs getTechLayer] ne $m6} continue
            lassign [edge_master_to_top $inst [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]] ox1 oy1 ox2 oy2
            foreach edge [list $ox1 $ox2] {
                if {$edge <= [$die xMin] || $edge >= [$die xMax] || $edge % $step == 0} continue
                set x1 [expr {($edge / $step) * $step}]
                lappend columns [list [$inst getName] $x1 $oy1 [expr {$x1 + $step}] $oy2]
            }
        }
    }
    return $columns
}

proc add_edge_keepouts {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set ::edge_keepouts {}
    set columns [slice_edge_columns]
    foreach column $columns {
        lassign $column slice x1 y1 x2 y2
        foreach layer $::edge_layers {
            lappend ::edge_keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
        }
    }
    set ::edge_gcell_assumed [edge_gcell_step]
    puts "edge_fix: [llength $columns] gcell columns at slice blockage edges closed on $::edge_layers"
}

# Taken out before detailed routing, and before the database is saved. The
# keep-outs hold only if the global router used the grid assumed above.
proc remove_edge_keepouts {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} { error "edge_fix: no gcell grid after global routing" }
    set step [edge_gcell_step]
    set origin [lindex [$grid getGridX] 0]
    if {$step != $::edge_gcell_assumed || $origin != 0} {
        error "edge_fix: global route grid step $step from $origin, the columns were closed for $::edge_gcell_assumed from 0"
    }
    foreach obstruction $::edge_keepouts { odb::dbObstruction_destroy $obstruction }
    puts "edge_fix: [llength $::edge_keepouts] keep-outs taken out"
    set ::edge_keepouts {}
}
