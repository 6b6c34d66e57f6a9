# ===========================================================================
# hxm_top.toml  Sign-off configuration of the merge cluster
# ===========================================================================

include = "signoff/hxm_top.limits.toml"
design  = "design.json"

[files]
synth = "build/hxm_top/1_synth.v"
odb   = "build/hxm_top/6_final.odb"
gds   = "build/hxm_top/6_final.gds"

# ---- Modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hxm_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hxm_top/shift.sdc"]

# ---- Port budgets ---------------------------------------------------------
# The specification's core and fabric budgets, kept in shift too.
[[timing.port]]
name      = "core*"
modes     = ["shift"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "fab_cfg*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "err_irq"
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# ---- Hardened slice -------------------------------------------------------
[[macro]]
name = "hxm_slice"
lef  = "build/hxm_slice/hxm_slice.lef"
gds  = "build/hxm_slice/6_final.gds"
lib  = { slow = "build/hxm_slice/hxm_slice_slow.lib", typical = "build/hxm_slice/hxm_slice_typical.lib", fast = "build/hxm_slice/hxm_slice_fast.lib" }

# ---- Memories inside the slice --------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ---- Crossings ------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.write_*", "u_cfg_cdc.read_*", "u_cfg_cdc.fab_ack", "u_cfg_cdc.fab_request", "u_cfg_cdc.core_request", "u_cfg_cdc.core_hold", "u_core_reset_sync.rst_n"]
reason = "configuration FIFO pointers in Gray code (synthesis may keep a pointer's top bit in the binary count, which is the same bit) the one-bit clear handshake and the synchronized core reset as a level, each bit through a two-flop hxm_sync in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.memory"]
reason = "FIFO words are written on fab_clk and read on clk only once the synchronized write pointer shows them, and stay unchanged until the read pointer has passed them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "fab_rst_n"]
reason = "asynchronous inputs, each asserting its reset synchronizer directly and released through two flops of its own domain; the synchronizers are kept off the chains, so this holds in both modes"

[[crossing]]
scheme = "other"
from   = ["u_slice*.scan_out"]
to     = ["scan_out"]
reason = "ends of the slice scan chains, launched on clk inside the hardened slice once the flow has stitched them; the slice RTL ties scan_out low, so the search finds no clock for them"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the two spine chains after placement; the RTL ties those scan_out bits low"
