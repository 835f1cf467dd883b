# =============================================================================
# sse_top.scan.sdc : sse_top scan shift mode
# =============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------- clocks
# Both clock pins shift at 100 MHz. They stay asynchronous to each other,
# because every chain keeps to one clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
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
# Shift mode: every scan flop takes its SI, every clock gate is open and
# both reset synchronizers are held released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# --------------------------------------------------------- port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The slice views carry no transition limit on their pins, so the nets from
# a slice to a port would go unrepaired. The kit's limit is set on the design.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ================================================================ scan ports
# Chains 0 to 34 shift on core_clk (0 to 31 through the slices), chain 35 on
# apb_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in  [get_ports {scan_in[35]}]
set apb_scan_out [get_ports {scan_out[35]}]

set_input_delay  {*}$core_outside -max 4000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

set_input_delay  {*}$apb_outside -max 4000 $apb_scan_in
set_input_delay  {*}$apb_outside -min 0    $apb_scan_in
set_output_delay {*}$apb_outside -max 4000 $apb_scan_out
set_output_delay {*}$apb_outside -min 0    $apb_scan_out

# ========================================================== functional ports
# The functional ports keep their budgets against the shift clocks, which
# they meet with ease, so that their hold checks stay. The reset pins need
# nothing, because scan_mode holds the synchronizers' clear pins inactive.
set samples [get_ports {fe_valid fe_data[*]}]
set reports [get_ports {cand_valid cand_data[*]}]
set_input_delay  {*}$core_outside -max 460 $samples
set_input_delay  {*}$core_outside -min 0   $samples
set_input_delay  {*}$core_outside -max 500 [get_ports frame_pulse]
set_input_delay  {*}$core_outside -min 0   [get_ports frame_pulse]
set_input_delay  {*}$core_outside -max 410 [get_ports cand_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports cand_ready]
set_output_delay {*}$core_outside -max 410 $reports
set_output_delay {*}$core_outside -min 0   $reports

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ========================================================= clock crossings
# Functional crossings keep their timing arcs through the scan flops' data
# pins in shift. They are bounded exactly as in mode func: the first flop of
# each synchronizer and the data that the handshake holds, 1 ns against the
# launching clock, with no hold check.

# ---------------------------------------------------------- apb_clk to core_clk
# Commit and status requests, and the APB domain's reset seen by the core
set core_sync_first [get_cells {u_config.u_commit_sync.meta* u_config.u_read_sync.meta* u_config.u_apb_reset_sync.meta*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_sync_first
set_false_path -hold -from [get_clocks apb_clk] -to $core_sync_first

# Committed configuration, slice writes and status select
set core_held [get_cells {raster_enable* combined_threshold* source_enable* source_raster* source_period* source_start* source_length* cfg_wdata* core_value*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_held
set_false_path -hold -from [get_clocks apb_clk] -to $core_held

# ---------------------------------------------------------- core_clk to apb_clk
# Acknowledge and armed flags
set apb_sync_first [get_cells {u_apb.u_ack_sync.meta* u_apb.u_armed_sync.meta*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_sync_first
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync_first

# Captured status value
set apb_held [get_cells {apb_prdata*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_held
set_false_path -hold -from [get_clocks core_clk] -to $apb_held
