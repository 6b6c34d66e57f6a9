# ===========================================================================
# hxm_slice.toml  Sign-off configuration of the merge slice
# ===========================================================================

include = "signoff/hxm_slice.limits.toml"
design  = "designs/hxm_slice.json"

[files]
synth = "build/hxm_slice/1_synth.v"
odb   = "build/hxm_slice/6_final.odb"
gds   = "build/hxm_slice/6_final.gds"

# ---- Modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hxm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hxm_slice/shift.sdc"]

# ---- Port budgets ---------------------------------------------------------
# The spine's share of each flop-to-flop path through the slice boundary.
[[timing.port]]
name      = "core_*"
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name      = "xo_*"
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "xi_*"
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.6]

# The request pins and xi_ready keep less inside the slice, for the spine's
# round robin and its grant back to the sources' hold registers.
[[timing.port]]
name      = "xo_valid"
output_ns = [0.0, 0.7]

[[timing.port]]
name      = "xo_dest*"
output_ns = [0.0, 0.7]

[[timing.port]]
name      = "xi_ready"
output_ns = [0.0, 0.7]

[[timing.port]]
name      = "dtk_*"
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "err"
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = "slice_id*"
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# ---- Memories -------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ---- Scan -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the four chains after placement; the RTL ties scan_out low"

# ---- Coverage exclusions --------------------------------------------------
[[coverage.exclude]]
module = "hxm_rmw_pipe"
text   = ["default: inbound_source"]
reason = "the exchange switch puts only the neighbour positions 0 to 4 on xi_src, so no input selects the default arm"
