{
  "top": "dba_sched",
  "files": [
    "build/f6/rtl/dba_clock_gate.sv",
    "build/f6/rtl/dba_credit.sv",
    "build/f6/rtl/dba_frame.sv",
    "build/f6/rtl/dba_heap.sv",
    "build/f6/rtl/dba_heap_flop_level.sv",
    "build/f6/rtl/dba_heap_root.sv",
    "build/f6/rtl/dba_heap_sram_level.sv",
    "build/f6/rtl/dba_intake.sv",
    "build/f6/rtl/dba_map.sv",
    "build/f6/rtl/dba_regs.sv",
    "build/f6/rtl/dba_regs_core.sv",
    "build/f6/rtl/dba_reset_sync.sv",
    "build/f6/rtl/dba_sched.sv",
    "build/f6/rtl/dba_split.sv",
    "build/f6/rtl/dba_sram_128x64.sv",
    "build/f6/rtl/dba_sram_256x32.sv",
    "build/f6/rtl/dba_sram_256x64.sv",
    "build/f6/rtl/dba_sram_32x46.sv",
    "build/f6/rtl/dba_sram_64x28.sv",
    "build/f6/rtl/dba_sync.sv",
    "build/f6/rtl/dba_tcont_mem.sv"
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
      "build/b0/tb/dba_sched_model_pkg.sv",
      "build/b0/tb/dba_sched_tb.sv"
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
      "+test=late",
      "+test=poll,enable_clear,zero_credit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/b0/tb/dba_sched_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram7_256x32",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_f6.mk",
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
