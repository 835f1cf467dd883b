# =============================================================================
# sse_slice_revb.toml : sign-off configuration of slice revision B
# =============================================================================

include = "signoff/sse_slice.limits.toml"
design = "designs/sse_slice_revb.json"
patience = 4

# The layout is revision A's routed database with the ECO, and equivalence
# is judged against the patched RTL's own synthesis
[files]
synth = "build/sse_slice_revb/1_synth.v"
odb   = "build/sse_slice_revb/6_final.odb"
gds   = "build/sse_slice_revb/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# Port budgets as in revision A
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc  = ["constraints/sse_slice.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/sse_slice.scan.sdc"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, so the synthesized netlist has none"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice has no reset synchronizer, because its reset arrives synchronized from the top, and its clock gates take scan_en as test enable, so scan_mode is unread"

# ------------------------------------------------------------------ frozen
# Floorplan, macros, pins and clock tree stay as in revision A. The six
# urgent registers are new sinks on existing clock leaves, which the clock
# tree comparison counts as a change.
[frozen]
start  = "build/sse_slice/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_loop_block/g_engine*.u_address_gen.urgent*"]
reason = "the urgent register of each engine is added by the revision B ECO and clocked from the leaf of its scan predecessor"

# ------------------------------------------------------------------- goals
# At most 2% of the slice cells may be added or moved
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_moved) / placed_cells"
max    = 2.0
