# hxm_top: the Notornis-HXM cluster, eight hxm_slice partitions and the spine

kind  = "block"
kit   = "asap7"
cells = 34000                 # ceiling: twice the top-logic estimate of 17,000

[limits]
ir_drop_pct = 2.5             # cluster share of the 3% rail budget; each slice takes 0.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909          # bound on fabric-to-core crossings: one core period

# core clock, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.025]

# fabric clock, functional mode, asynchronous to clk
[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.025]

# scan shift, every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

# core ports of the eight slices, timed on clk
[[timing.port]]
name      = "core*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# fabric configuration port, timed on fab_clk
[[timing.port]]
name      = "fab_cfg*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

[[goal]]
figure = "bench_merge_rate_pct"
min    = 98

[[goal]]
figure = "bench_release_latency_cycles"
max    = 13

# cluster outline from eight slices at their die-area goal, 12 um channels and the spine
[[goal]]
figure = "die_area_um2"
max    = 295000
