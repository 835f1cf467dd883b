# =============================================================================
# modules.tcl : module of each cell in the flat top
# =============================================================================

# Registers keep their module in the flattened name, or take the name of the
# top-level signal that they drive. Every other cell takes the most common
# label among the cells it shares a net with, spread over four rounds.
set module_of_signal {
    u_apb       {shadow_* apb_prdata read_select commit_request read_request}
    u_config    {source_* core_value core_ack core_armed cfg_* combined_threshold raster_enable}
    u_scheduler {searched deferred head_* start_* end_* window_open}
    u_combiner  {grant_count request_count report_* peak_ready}
    u_queue     {cand_*}
    u_input     {sample_* spacing_errors}
    u_stream    {smp_*}
    u_time_base {stamp_*}
}

proc module_labels {block} {
    set labels {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        lappend cells $inst
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^(u_[a-z_]+)[./]} $name -> module]} {
            dict set labels $inst $module
            continue
        }
        if {![regexp {^[a-z_]+} $name signal]} continue
        dict for {module patterns} $::module_of_signal {
            foreach pattern $patterns {
                if {[string match $pattern $signal]} { dict set labels $inst $module }
            }
        }
    }

    for {set round 0} {$round < 4} {incr round} {
        set found {}
        foreach inst $cells {
            if {[dict exists $labels $inst]} continue
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $labels $neighbour]} { dict incr votes [dict get $labels $neighbour] }
                }
            }
            if {[dict size $votes]} {
                dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            }
        }
        set labels [dict merge $labels $found]
    }
    return $labels
}
