# hxm_slice: one of the eight hardened merge slices of Notornis-HXM

kind  = "block"
kit   = "asap7"
cells = 50000                 # planned size; first synthesis gave 47,640 at 8 lanes, under the 1.5 bar

[limits]
ir_drop_pct = 0.5             # slice share of the 3% rail budget; the cluster grid takes 2.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram7_256x32 = 1.0

# core clock, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_merge_rate_pct"
min    = 98

[[goal]]
figure = "bench_release_latency_cycles"
max    = 13

# outline at 53% routed utilization, with the allowance of architecture section 10.5
[[goal]]
figure = "die_area_um2"
max    = 27500
