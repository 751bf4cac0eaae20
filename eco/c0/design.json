{
  "top": "dba_sched",
  "files": [
    "build/c0/rtl/dba_clock_gate.sv",
    "build/c0/rtl/dba_credit.sv",
    "build/c0/rtl/dba_frame.sv",
    "build/c0/rtl/dba_heap.sv",
    "build/c0/rtl/dba_heap_flop_level.sv",
    "build/c0/rtl/dba_heap_root.sv",
    "build/c0/rtl/dba_heap_sram_level.sv",
    "build/c0/rtl/dba_intake.sv",
    "build/c0/rtl/dba_map.sv",
    "build/c0/rtl/dba_regs.sv",
    "build/c0/rtl/dba_regs_core.sv",
    "build/c0/rtl/dba_reset_sync.sv",
    "build/c0/rtl/dba_sched.sv",
    "build/c0/rtl/dba_split.sv",
    "build/c0/rtl/dba_sram_128x64.sv",
    "build/c0/rtl/dba_sram_256x32.sv",
    "build/c0/rtl/dba_sram_256x64.sv",
    "build/c0/rtl/dba_sram_32x46.sv",
    "build/c0/rtl/dba_sram_64x28.sv",
    "build/c0/rtl/dba_sync.sv",
    "build/c0/rtl/dba_tcont_mem.sv"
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
      "build/c0/tb/dba_sched_model_pkg.sv",
      "build/c0/tb/dba_sched_tb.sv"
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
      "+test=holdoff",
      "+test=capacity",
      "+test=fullheap",
      "+test=wrap",
      "+test=late",
      "+test=minoff_regs,regs,minoff_reset,reset_apb",
      "+test=fit_small,poll,enable_clear,zero_credit",
      "+test=minoff_switch,minoff"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/c0/tb/dba_sched_model_pkg.sv",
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
