# =============================================================================
# setup.tcl : sse_top block settings
# =============================================================================

# --------------------------------------------------------------------- design
set design      sse_top
set clock_port  core_clk
set apb_port    apb_clk
set sdc_func    constraints/sse_top.func.sdc
set sdc_scan    constraints/sse_top.scan.sdc
set macro_names {}

# ----------------------------------------------------------- hardened slices
# The slice comes in as its abstract and per-corner Liberty. The views are
# written by the slice flow, and the make file can point elsewhere.
set slice_master sse_slice
set slice_views  [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/sse_slice/views"}]
set slice_lef    $slice_views/sse_slice.lef
set slice_lib(ss) $slice_views/sse_slice_SS.lib
set slice_lib(ff) $slice_views/sse_slice_FF.lib

# ------------------------------------------------------------------ synthesis
set keep_modules {sse_reset_sync}
set synth_vts    {L}
set synth_period 1017

# ----------------------------------------------------------------------- scan
# Chains 32 to 34 take the core_clk flops, chain 35 the apb_clk flops.
set scan_chains_core {32 33 34}
set scan_chain_apb   35
set scan_skip        {}

# ------------------------------------------------------------------ floorplan
set channel_width  12.0
set spine_height   12.0
set pll_size       45.0
set pll_margin      6.0
set edge_margin     4.32
set slice_halo      0.54
set tap_distance   25

# ---------------------------------------------------------------------- power
# Straps per net: width, pitch and offset in um. M7 carries signals too.
# M8 and M9 carry power only: 2 um is their widest strap, and at that width
# the spacing table asks for 1 um beside a long run, so a pair of rails
# takes 6.2 um. Top-level IR experiments on run top_16's routed database
# read the slices' feed at 3.43% (VDD) and 3.45% (VSS) with M8 at 20 um and
# M9 at 10 um and 1.6 um wide, and 1.9% and 2.35% with both at 10 um and
# 2 um wide and the bumps closed over the bank rows.
array set strap_width  {M7 0.544 M8 2.0 M9 2.0}
array set strap_pitch  {M7 10.0  M8 6.2 M9 6.2}
array set strap_offset {M7 1.0   M8 2.0 M9 2.0}
# Bumps: 16 um pads on a 50 um raster for each rail, closed to 35 um over
# the bank rows (slice rows above the given slice-local height)
set bump_pitch      50.0
set bank_bump_pitch 35.0
set bank_row_floor  100.0
set bump_size       16.0

# ---------------------------------------------------------------------- place
set vts                {L R}
set place_density      0.55
set place_bins         64
set legal_displacement {100 100}
set setup_margin       0
set hold_margin        5
set scan_repeater      BUFx4f_ASAP7_75t_R
set port_buffer        BUFx4f_ASAP7_75t_L

# Blocking the spine during global placement keeps logic out of it but
# spreads the central block over the channels and costs about 500 ps. With
# the spine open the central block spreads along it, and its own nets then
# overflow the junction horizontally in global routing. The central block is
# therefore held to the middle gap and the junction by a region, which the
# placer fills as one rectangle. Routability-driven placement only inflated
# cells here.
set place_spine_blockage 0
set place_routability    0
set place_central_region 1
set central_areas        {gap junction}
set central_modules      {u_apb u_config u_scheduler u_combiner u_time_base}

# The reset synchronizers join the central block. Left by their pins on the
# north edge, they were clocked 100 ps late by a leaf far from them, and the
# core reset reached the scheduler 34 ps late at sign-off.
lappend central_modules u_core_reset_sync u_apb_reset_sync

# Timing-driven placement stops on RSZ-2008 with the region, and with the
# region's boundary nets held untouched it starts repair 470 ps worse.
set place_timing_driven  0

# ---------------------------------------------------------------------- clock
# The tree builder counts the subtree below each clock gate as the gate's
# insertion delay, so gated and free registers are balanced together.
set clock_gate_insertion 1

# ---------------------------------------------------------------------- route
set min_layer        M2
set max_layer        M7
set min_clock_layer  M4

# At 0.25 a few gcells stayed over capacity in the spine where the east
# channels of the two rows, 24 um apart, meet it.
set layer_adjustment 0.2

# The global router counts no capacity over a macro on its own top routing
# layer, which left M7 unused over the slices. It is therefore given M8 as
# its top layer, with every track taken away, and the detailed router stops
# at M7.
set guide_layer M8

# The slice views are read after the kit's libraries and before any netlist
# or database, in every OpenROAD session of the top.
proc read_slice_views {} {
    if {![file exists $::slice_lef]} { error "no slice abstract at $::slice_lef" }
    read_lef $::slice_lef
    foreach corner {ss ff} {
        if {[file exists $::slice_lib($corner)]} {
            read_liberty -corner $corner $::slice_lib($corner)
        } else {
            puts "WARNING: no slice timing view at $::slice_lib($corner), paths to the slices are untimed"
        }
    }
}

# Trial settings of one build, read last
if {[info exists ::env(TOP_SETTINGS)]} { source $::env(TOP_SETTINGS) }
