# =============================================================================
# sse_slice.toml : sign-off configuration of the hardened slice
# =============================================================================

include = "signoff/sse_slice.limits.toml"
design = "designs/sse_slice.json"
patience = 4

[files]
synth = "build/sse_slice/1_synth.v"
odb   = "build/sse_slice/6_final.odb"
gds   = "build/sse_slice/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# Port budgets at the slice boundary: the top's side takes 600 ps of each
# functional cycle and 6 ns of the shift cycle, and every slice port is
# registered on both sides.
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

# Scan flops and chains are inserted after synthesis
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, so the synthesized netlist has none"

# Test mode is read only at the top
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice has no reset synchronizer, because its reset arrives synchronized from the top, and its clock gates take scan_en as test enable, so scan_mode is unread"
