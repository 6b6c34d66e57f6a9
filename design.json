{
  "top": "hxm_top",
  "files": [
    "rtl/common/hxm_pkg.sv",
    "rtl/common/hxm_clock_gate.sv",
    "rtl/common/hxm_reset_sync.sv",
    "rtl/common/hxm_sram_256x32.sv",
    "rtl/common/hxm_sram_256x64.sv",
    "rtl/common/hxm_sync.sv",
    "rtl/slice/hxm_bank.sv",
    "rtl/slice/hxm_core_port.sv",
    "rtl/slice/hxm_merge_arb.sv",
    "rtl/slice/hxm_readout.sv",
    "rtl/slice/hxm_requant.sv",
    "rtl/slice/hxm_requant_lane.sv",
    "rtl/slice/hxm_rmw_pipe.sv",
    "rtl/slice/hxm_sat_add.sv",
    "rtl/slice/hxm_scoreboard.sv",
    "rtl/slice/hxm_slice.sv",
    "rtl/slice/hxm_slice_cfg.sv",
    "rtl/slice/hxm_xlink.sv",
    "rtl/top/hxm_cfg_cdc.sv",
    "rtl/top/hxm_cfg_dec.sv",
    "rtl/top/hxm_cfg_dist.sv",
    "rtl/top/hxm_tokens.sv",
    "rtl/top/hxm_top.sv",
    "rtl/top/hxm_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hxm_top_tb",
    "files": [
      "tb/hxm_ref_pkg.sv",
      "tb/hxm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order,exchange",
      "+test=patterns,accumulate,pairing",
      "+test=sums,arbiter,drain_stream",
      "+test=errors",
      "+test=config,fabric_reset",
      "+test=resets",
      "+test=reset_min",
      "+test=random",
      "+test=models",
      "+test=tokens"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hxm_ref_pkg.sv",
  "macros": [
    "hxm_slice",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hxm_top/setup.tcl",
    "sdc": [
      "constraints/hxm_top/func.sdc",
      "constraints/hxm_top/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
