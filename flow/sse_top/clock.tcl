# =============================================================================
# clock.tcl : sse_top clock trees and post-tree repair
# =============================================================================

source flow/lib/open.tcl
read_slice_views
load_stage 3_place
read_constraints
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------- tree cells
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root    BUFx16f_ASAP7_75t_L

# ----------------------------------------------------------------- build trees
# core_clk enters on the south edge east of the PLL keep-out and apb_clk on
# the north edge. The builder is kept out of the keep-out's blockage, so the
# core_clk trunk climbs the margin beside it to the spine. The slices' clock
# pins are sinks whose insertion delay comes from their Liberty, so the tree
# clocks them early by that much against the top's own registers.
set insertion [expr {$balance_slice_clocks ? {} : {-no_insertion_delay}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -obstruction_aware -repair_clock_nets {*}$insertion

# ----------------------------------------------------------- post-tree repair
# The SDC is read again with the tree in place, so that port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $legal_displacement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $out/reports/4_cts.skew.rpt
report_clock_latency >> $out/reports/4_cts.skew.rpt
report_stage 4_cts
save_stage 4_cts
