{
  "top": "dba_sched",
  "files": [
    "rtl/dba_clock_gate.sv",
    "rtl/dba_credit.sv",
    "rtl/dba_frame.sv",
    "rtl/dba_heap.sv",
    "rtl/dba_heap_flop_level.sv",
    "rtl/dba_heap_root.sv",
    "rtl/dba_heap_sram_level.sv",
    "rtl/dba_intake.sv",
    "rtl/dba_map.sv",
    "rtl/dba_regs.sv",
    "rtl/dba_regs_core.sv",
    "rtl/dba_reset_sync.sv",
    "rtl/dba_sched.sv",
    "rtl/dba_split.sv",
    "rtl/dba_sram_128x64.sv",
    "rtl/dba_sram_256x32.sv",
    "rtl/dba_sram_256x64.sv",
    "rtl/dba_sram_32x46.sv",
    "rtl/dba_sram_64x28.sv",
    "rtl/dba_sync.sv",
    "rtl/dba_tcont_mem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dba_sched_tb",
    "files": [
      "tb/dba_sched_model_pkg.sv",
      "tb/dba_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spine",
      "+test=rereport",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=holdoff",
      "+test=capacity",
      "+test=fullheap",
      "+test=wrap",
      "+test=regs",
      "+test=poll"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dba_sched_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dba_sched.sdc"
    ]
  },
  "goal": {
    "figure": "bench_map_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
