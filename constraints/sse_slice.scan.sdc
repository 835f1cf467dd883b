# =============================================================================
# sse_slice.scan.sdc : sse_slice scan shift mode
# =============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------- core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Shift mode: every scan flop takes its SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------ port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- port timing
# The chains run from the top's scan pins (4 ns outside the top) across the
# top's wiring, so the top's side of each slice port is given 6 ns of the
# 10 ns shift cycle and the slice keeps the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 6000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
