# =============================================================================
# sse_top.func.sdc : sse_top functional mode
# =============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------- clocks
create_clock -name core_clk -period 1017.25 [get_ports core_clk]
create_clock -name apb_clk  -period 10000   [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------ derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------- test control
# Shift is off in functional mode. The flow's own runs leave both controls
# free (flow_test_free) so that placement and repair also see the shift paths.
if {![info exists ::flow_test_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# --------------------------------------------------------- port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The slice views carry no transition limit on their pins, so the nets from
# a slice to a port would go unrepaired. The kit's limit is set on the design.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ============================================================ core_clk ports
# ----------------------------------------------------- front-end samples, west
set samples [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$core_outside -max 460 $samples
set_input_delay {*}$core_outside -min 0   $samples

# --------------------------------------------------------- frame pulse, north
set_input_delay {*}$core_outside -max 500 [get_ports frame_pulse]
set_input_delay {*}$core_outside -min 0   [get_ports frame_pulse]

# ----------------------------------------------------- candidate reports, east
set reports [get_ports {cand_valid cand_data[*]}]
set_input_delay  {*}$core_outside -max 410 [get_ports cand_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports cand_ready]
set_output_delay {*}$core_outside -max 410 $reports
set_output_delay {*}$core_outside -min 0   $reports

# ============================================================= apb_clk ports
# ------------------------------------------------------------------ APB, north
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ==================================================================== resets
# Both reset pins are asynchronous and reach only the clear pins of their
# synchronizers' first two flops. Each is referred to its own clock with no
# budget, bounded at 1 ns and has no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk  0 [get_ports apb_rst_n]
set reset_pins [get_ports {core_rst_n apb_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# ========================================================= clock crossings
# Only two kinds of path cross between core_clk and apb_clk: a handshake bit
# into the first flop of a two-flop synchronizer, and data that the
# handshake holds still until the far side has taken it. Each is bounded at
# 1 ns against the launching clock and has no hold check. Any other crossing
# is left timed so that it shows as a failure.

# ---------------------------------------------------------- apb_clk to core_clk
# Commit and status requests, and the APB domain's reset seen by the core
set core_sync_first [get_cells {u_config.u_commit_sync.meta* u_config.u_read_sync.meta* u_config.u_apb_reset_sync.meta*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_sync_first
set_false_path -hold -from [get_clocks apb_clk] -to $core_sync_first

# Shadow registers copied into the committed configuration and the slice
# writes, and the status select, all held until the acknowledge returns
set core_held [get_cells {raster_enable* combined_threshold* source_enable* source_raster* source_period* source_start* source_length* cfg_wdata* core_value*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_held
set_false_path -hold -from [get_clocks apb_clk] -to $core_held

# ---------------------------------------------------------- core_clk to apb_clk
# Acknowledge and armed flags
set apb_sync_first [get_cells {u_apb.u_ack_sync.meta* u_apb.u_armed_sync.meta*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_sync_first
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync_first

# Captured status value, held until the APB side has seen the acknowledge
set apb_held [get_cells {apb_prdata*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_held
set_false_path -hold -from [get_clocks core_clk] -to $apb_held

# ================================================================ scan ports
# Every scan input is held low outside shift, like scan_en. Each chain ends on
# a register, so its output takes the candidate outputs' budget against the
# clock of that chain.
if {![info exists ::flow_test_free]} {
    set_case_analysis 0 [get_ports {scan_in[*]}]
}
set chain_names {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend chain_names "scan_out\[$chain\]"
}
set core_chains [get_ports $chain_names]
set apb_chain   [get_ports {scan_out[35]}]
set_output_delay {*}$core_outside -max 410 $core_chains
set_output_delay {*}$core_outside -min 0   $core_chains
set_output_delay {*}$apb_outside  -max 410 $apb_chain
set_output_delay {*}$apb_outside  -min 0   $apb_chain
