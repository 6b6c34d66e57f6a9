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
