# =============================================================================
# sse_slice.func.sdc : sse_slice functional mode
# =============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------- core_clk
create_clock -name core_clk -period 1017.25 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM model is typical only, so its delays and checks carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# --------------------------------------------------------------- test control
# Shift is off in functional mode. The flow's own runs leave both controls
# free (flow_test_free) so that placement and repair also see the shift paths.
if {![info exists ::flow_test_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # The enable only ever switches in shift, whose cycle is ten core periods,
    # so the flow times its tree against that cycle.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9  -hold  -from [get_ports scan_en]
}

# ------------------------------------------------------------ port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- port timing
# Every slice port is registered on both sides. Of each 1017 ps spine path the
# top's side is given 600 ps, which leaves the slice 387 ps less uncertainty
# for its port buffering. The top's constraints use the same split.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 600 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
