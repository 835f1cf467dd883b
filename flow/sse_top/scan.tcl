# =============================================================================
# scan.tcl : sse_top scan flop swap
# =============================================================================

source flow/lib/open.tcl
read_slice_views

read_verilog $out/1_synth.v
link_design $design
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------ swap flops
# Same swap as the slice: SDFH/SDFL take the pins of DFFHQN/DFFLQN plus SI
# and SE. The reset synchronizers' clearing flops have no scan twin and stay.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        if {[string match DFF* $master]} { lappend kept "[$inst getName] $master" }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------- clock gates
set gates 0
set loose {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    if {[[$inst findITerm SE] getNet] ne $scan_enable} { lappend loose [$inst getName] }
}

# --------------------------------------------------------------------- report
set fh [open $out/reports/scan_swap.rpt w]
puts $fh "scan flops    $swapped"
puts $fh "left out      [llength $kept]"
foreach line $kept { puts $fh "  $line" }
puts $fh "clock gates   $gates"
puts $fh "gates off SE  [llength $loose]"
foreach name $loose { puts $fh "  $name" }
close $fh
puts "scan: $swapped flops swapped, [llength $kept] left out, $gates clock gates"

if {[llength $loose]} {
    error "[llength $loose] clock gates have SE off scan_en"
}

save_stage 1_scan
