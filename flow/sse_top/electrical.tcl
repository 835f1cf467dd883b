# =============================================================================
# electrical.tcl : slew, capacitance and clock slew of a stage
# =============================================================================

# Sign-off holds clock pins to 60 ps at TT. The aim at SS keeps them under it.
set clock_slew_limit 50.0

# Counts the pins over the SDC's transition limit and the clock pins over
# the clock slew aim, both at SS, and writes the violators to a report.
proc report_electrical {name} {
    set file $::out/reports/$name.electrical.rpt
    report_check_types -max_slew -max_capacitance -violators -corner ss > $file
    set fh [open $file]
    set text [read $fh]
    close $fh
    set over [regexp -all {\(VIOLATED\)} $text]
    set worst 0.0
    set worst_pin ""
    set clock_over 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $::clock_slew_limit} { incr clock_over }
    }
    set summary [format "%-10s electrical: %d slew or capacitance violations, clock pins over %.0f ps %d, worst clock slew %.1f ps at %s" \
        $name $over $::clock_slew_limit $clock_over $worst $worst_pin]
    puts $summary
    set fh [open $::out/reports/summary.txt a]
    puts $fh $summary
    close $fh
}
