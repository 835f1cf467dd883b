# =============================================================================
# setup.tcl : sse_slice block settings
# =============================================================================

# --------------------------------------------------------------------- design
set design      sse_slice
set clock_port  core_clk
set sdc_func    constraints/sse_slice.func.sdc
set sdc_scan    constraints/sse_slice.scan.sdc
set macro_names {fakeram_256x64}
set loop_module sse_loop_block

# ------------------------------------------------------------------ synthesis
# The loop block and the engines keep their hierarchy: the loop block for its
# placement region, the engines because their adders map faster apart.
set keep_modules {sse_loop_block sse_engine}
set synth_vts    {L}
# ABC sees no wires, clock-to-output, setup, uncertainty or derate, so it
# maps against about four fifths of the 1017 ps period.
set synth_period 800

# ----------------------------------------------------------------------- scan
set scan_chains 4
set scan_skip   {}

# ------------------------------------------------------------------ floorplan
set target_utilization 0.52
# The core is held at the size that the six-engine netlist gave (8,348 um2
# of cells grown by 10%, plus the banks, at 52%), so that the abstract and
# the top floorplan stay put while the RTL settles.
set core_size          {154.224 184.950}
set aspect_ratio       1.2
set cell_growth        1.10
set street_width       14.0
set macro_halo         1.0
set loop_utilization   0.40
set tap_distance       25

# ---------------------------------------------------------------------- place
set vts           {L R}
set place_density 0.62
set setup_margin  0
set hold_margin   5

# ---------------------------------------------------------------------- route
set min_layer        M2
set max_layer        M6
set min_clock_layer  M4
set layer_adjustment 0.25
