{
  "top": "zts",
  "files": [
    "rtl/zts_sram_1r1w_128x64.v",
    "rtl/zts_sram_1r1w_64x64.v",
    "rtl/zts_sram_sp_128x64.v",
    "rtl/zts_sram_sp_256x64.v",
    "rtl/zts_clock_gate.v",
    "rtl/zts_sync.v",
    "rtl/zts_ingress.v",
    "rtl/zts_split.v",
    "rtl/zts_xbar.v",
    "rtl/zts_tag_bank.v",
    "rtl/zts_meta.v",
    "rtl/zts_tracker.v",
    "rtl/zts_hazard.v",
    "rtl/zts_release.v",
    "rtl/zts_csr.v",
    "rtl/zts.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zts_tb",
    "files": [
      "tb/zts_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=tokens",
      "+test=hazards",
      "+test=flush",
      "+test=csr",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=resets",
      "+test=stale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/messages.m",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zts_func.sdc"
    ]
  },
  "goal": {
    "figure": "miss_sectors_per_cycle_per_64_entries",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
