# =============================================================================
# clock.tcl : sse_slice clock tree settings
# =============================================================================

# ---------------------------------------------------------------- tree cells
# Wide buffers on M5 keep insertion delay low. The platform's default clock
# wire estimate (51 ohm/um) is for M2, so the tree is estimated on M5.
set clock_buffers    {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root       BUFx16f_ASAP7_75t_L
set clock_cluster    20
set clock_diameter   40

# --------------------------------------------------------------- SRAM clocks
# The tree builder would give the banks a macro tree of their own, clocked far
# from the flops. Their clock pins are therefore taken off the net for the
# build and joined afterwards to the leaf net of the nearest register, which
# is one of the bank's own read registers.
set detach_macro_clocks 1
