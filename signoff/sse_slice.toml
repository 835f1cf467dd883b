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
