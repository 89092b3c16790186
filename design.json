{
  "top": "wge",
  "files": [
    "rtl/wge.sv",
    "rtl/wge_array.sv",
    "rtl/wge_bank_ram.sv",
    "rtl/wge_clock_gate.sv",
    "rtl/wge_fill.sv",
    "rtl/wge_fix2fp.sv",
    "rtl/wge_flush.sv",
    "rtl/wge_fp32_add.sv",
    "rtl/wge_gather.sv",
    "rtl/wge_mac.sv",
    "rtl/wge_pairlist_ram.sv",
    "rtl/wge_readout.sv",
    "rtl/wge_regs.sv",
    "rtl/wge_reset_sync.sv",
    "rtl/wge_ring.sv",
    "rtl/wge_rulebook.sv",
    "rtl/wge_sync.sv",
    "rtl/wge_tile_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wge_tb",
    "files": [
      "tb/wge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=2",
      "+test=directed +seed=3",
      "+test=scales +seed=4",
      "+test=mixed +seed=5",
      "+test=mixed +seed=9",
      "+test=registers +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=counters +seed=10",
      "+test=access_core_reset +seed=11",
      "+test=access_ring_reset +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wge_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_busy_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
