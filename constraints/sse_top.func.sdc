# =============================================================================
# sse_top.func.sdc : top-level constraints, functional mode
# =============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 1017.25 [get_ports core_clk]
create_clock -name apb_clk  -period 10000.0 [get_ports apb_clk]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Front-end samples (west)
# -----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 460.0 [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$core_outside -min 0.0   [get_ports {fe_valid fe_data[*]}]

# -----------------------------------------------------------------------------
# Frame pulse (north)
# -----------------------------------------------------------------------------
set_input_delay {*}$core_outside -max 500.0 [get_ports frame_pulse]
set_input_delay {*}$core_outside -min 0.0   [get_ports frame_pulse]

# -----------------------------------------------------------------------------
# Candidate reports (east)
# -----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 410.0 [get_ports cand_ready]
set_input_delay  {*}$core_outside -min 0.0   [get_ports cand_ready]
set_output_delay {*}$core_outside -max 410.0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {cand_valid cand_data[*]}]

# -----------------------------------------------------------------------------
# APB (north)
# -----------------------------------------------------------------------------
set apb_outside [at_mean_arrival apb_clk]
set_input_delay  {*}$apb_outside -max 4500.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set_input_delay  {*}$apb_outside -min 0.0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set_output_delay {*}$apb_outside -max 4500.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The reset pins are asynchronous and only reach the synchronizers' clear pins, so each keeps a 1 ns bound and no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# Asynchronous reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# Commit and status handshakes cross through two-flop synchronizers, and the data they qualify is held while the request
# is up, so these paths are bounded at 1 ns against the source clock and carry no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same bound in the other direction for acknowledges and captured status values.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Scan outputs carry no functional data, and shift timing is checked in mode scan.
set_false_path -to [get_ports {scan_out[*]}]
