# =============================================================================
# port_buffers.tcl : a buffer at every port that meets logic
# =============================================================================

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# An input keeps its net up to the new buffer, and its loads move to the
# buffer's output. An output keeps its own net, whose name the netlist
# writes as the port's bit, and its logic moves to a new net ahead of the
# buffer. The buffers are not held: hold repair stops (RSZ-3009) on a port
# net whose only load is held, so a buffer that repair takes out again is
# put back by the routed ECO.
proc buffer_bare_ports {master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set core   [$block getCoreArea]
    set inset  [expr {2 * [$block getDbUnitsPerMicron]}]
    set added  {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in [list $::clock_port $::apb_port]} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]

        set bare 0
        foreach iterm $iterms {
            if {![is_buffer [$iterm getInst]]} { set bare 1 }
        }
        if {!$input && [llength $iterms] != 1} { set bare 1 }
        if {!$bare} continue

        set name   [string map {[ _ ] ""} [$bterm getName]]
        set inner  [odb::dbNet_create $block port_inner_$name]
        set buffer [odb::dbInst_create $block $master port_buffer_$name]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        if {$input} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        set x [expr {min(max([$box xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max([$box yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        puts "ports: buffer on [$bterm getName]"
    }
    global_connect
    return $added
}
