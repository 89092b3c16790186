{
  "top": "wge",
  "files": [
    "build/revd/src/rtl/wge.sv",
    "build/revd/src/rtl/wge_array.sv",
    "build/revd/src/rtl/wge_bank_ram.sv",
    "build/revd/src/rtl/wge_clock_gate.sv",
    "build/revd/src/rtl/wge_fill.sv",
    "build/revd/src/rtl/wge_fix2fp.sv",
    "build/revd/src/rtl/wge_flush.sv",
    "build/revd/src/rtl/wge_fp32_add.sv",
    "build/revd/src/rtl/wge_gather.sv",
    "build/revd/src/rtl/wge_mac.sv",
    "build/revd/src/rtl/wge_pairlist_ram.sv",
    "build/revd/src/rtl/wge_readout.sv",
    "build/revd/src/rtl/wge_regs.sv",
    "build/revd/src/rtl/wge_reset_sync.sv",
    "build/revd/src/rtl/wge_ring.sv",
    "build/revd/src/rtl/wge_rulebook.sv",
    "build/revd/src/rtl/wge_sync.sv",
    "build/revd/src/rtl/wge_tile_ram.sv"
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
      "build/eco/tree/c/tb/wge_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/c/tb/vectors"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +vectors=build/eco/tree/c/tb/vectors",
      "+test=empty_runs +seed=2 +vectors=build/eco/tree/c/tb/vectors",
      "+test=overflow +seed=3 +vectors=build/eco/tree/c/tb/vectors",
      "+test=scales +seed=4 +vectors=build/eco/tree/c/tb/vectors",
      "+test=mixed +seed=5 +vectors=build/eco/tree/c/tb/vectors",
      "+test=overflow_flag +seed=9 +vectors=build/eco/tree/c/tb/vectors",
      "+test=registers +seed=6 +vectors=build/eco/tree/c/tb/vectors",
      "+test=core_reset +seed=7 +vectors=build/eco/tree/c/tb/vectors",
      "+test=ring_reset +seed=8 +vectors=build/eco/tree/c/tb/vectors",
      "+test=counters +seed=10 +vectors=build/eco/tree/c/tb/vectors",
      "+test=empty_core_reset +seed=11 +vectors=build/eco/tree/c/tb/vectors",
      "+test=empty_ring_reset +seed=12 +vectors=build/eco/tree/c/tb/vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tree/c/model/wge_model.py",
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
