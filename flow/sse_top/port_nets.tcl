# =============================================================================
# port_nets.tcl : every port net takes its port's name
# =============================================================================

# A port moved behind repeaters leaves its old net, still named like the port,
# on the driver side. A Verilog reader joins that net to the port, which
# closes a loop through the repeaters and gives the port two drivers. The
# inner net is therefore renamed and the port's net takes the port's name.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue

    set inner [$block findNet $name]
    if {$inner ne "NULL"} { $inner rename "[string map {[ _ ] ""} $name]_source" }
    $net rename $name
    incr renamed
}
puts "port_nets: $renamed port nets renamed"
