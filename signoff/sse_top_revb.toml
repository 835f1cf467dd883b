# =============================================================================
# sse_top_revb.toml : sign-off configuration of the top level, revision B
# =============================================================================
# Revision B changes only the slice's bank arbiter. The top's database is
# a copy of revision A's, and its GDS holds revision B's slice. The slice
# instances take revision B's timing views, and the RTL is the patched copy.

include = ["signoff/sse_top.limits.toml", "signoff/sse_top_bumps.toml"]
design = "designs/sse_top_revb.json"
patience = 6

[files]
synth = "build/sse_top/1_synth.v"
odb   = "build/sse_top_revb/6_final.odb"
gds   = "build/sse_top_revb/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The top was laid out on revision A's abstract, which equals revision B's
# but for the SLVT implant obstructions that revision B's cells bring
# (eco/revb/same_abstract.py holds the two to that in make). The slice's
# own revision B sign-off run is named, since the levels check reads it.
[[macro]]
name = "sse_slice"
lef  = "build/sse_slice/views/sse_slice.lef"
gds  = "build/sse_slice_revb/6_final.gds"
report = "build/signoff/sse_slice_revb/report.json"
lib  = { slow = "build/sse_slice_revb/views/sse_slice_SS.lib", fast = "build/sse_slice_revb/views/sse_slice_FF.lib", typical = "build/sse_slice_revb/views/sse_slice_TT.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/sse_top.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/sse_top.scan.sdc"]

# Functional ports in mode scan, at the figures of mode func
[[timing.port]]
name = "fe_*"
modes = ["scan"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = "frame_pulse"
modes = ["scan"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "cand_*"
modes = ["scan"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "apb_p*"
modes = ["scan"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan outputs in mode func: each chain ends on a register, so the figure of the
# candidate outputs is taken
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.410]

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through its own synchronizer"

# APB and core domains: four-phase handshake
[[crossing]]
scheme = "synchroniser"
from   = ["commit_request", "read_request", "core_ack", "core_armed"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_apb_reset_sync.align_n[1]"]
reason = "the APB domain's reset is synchronized into the core domain, which takes no request while it is seen low"

[[crossing]]
scheme = "qualified"
from   = ["shadow_start", "shadow_period", "shadow_length", "u_apb.g_source[*].raster_bit", "u_apb.g_source[*].enable_bit", "shadow_combined_threshold", "shadow_control", "shadow_nco", "shadow_slice_threshold"]
reason = "shadow registers hold still from the request until the acknowledge is seen, and the core loads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["read_select"]
reason = "the read select is held with the read request, and the core's capture follows its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["core_value"]
reason = "the core's value is held until the request drops, and the APB side samples it only after its synchronized acknowledge"

# Scan flops and chains are inserted after synthesis
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, so the synthesized netlist has none"

# Report bits held at zero
[[allow]]
what   = "constant_output"
names  = ["cand_data[0]", "cand_data[1]", "cand_data[2]", "cand_data[3]", "cand_data[4]", "cand_data[5]", "cand_data[6]", "cand_data[7]", "cand_data[8]", "cand_data[9]"]
reason = "bits 9 to 0 of every candidate and window-end report are reserved and read as zero"

# APB bits that no register holds
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[3]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 24 bits wide, so the byte address, the top byte lane and its strobe are never read"

# ------------------------------------------------------------------ frozen
# The top's own netlist, placement, clock tree and wiring are revision A's.
# The start is revision A's final DEF, since its database is the same file.
[frozen]
start  = "build/sse_top/6_final.def"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "revision B changes only the inside of the slice, so the top's layout is kept as it is"
