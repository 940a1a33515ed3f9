{
  "top": "ibc_top",
  "files": [
    "rtl/ibc_pkg.sv",
    "rtl/ibc_bank.sv",
    "rtl/ibc_column_merge.sv",
    "rtl/ibc_front.sv",
    "rtl/ibc_icg.sv",
    "rtl/ibc_mbist.sv",
    "rtl/ibc_output_queue.sv",
    "rtl/ibc_ring.sv",
    "rtl/ibc_ring_counter.sv",
    "rtl/ibc_rst_sync.sv",
    "rtl/ibc_sram.sv",
    "rtl/ibc_sync.sv",
    "build/eco1/src/rtl/ibc_tap.sv",
    "rtl/ibc_top.sv",
    "rtl/ibc_tracker.sv",
    "rtl/ibc_wdist.sv",
    "rtl/ibc_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ibc_tb",
    "files": [
      "tb/ibc_ref.sv",
      "build/eco1/src/tb/ibc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 14,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=hazards",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=errors",
      "+test=resets",
      "+test=ring",
      "+test=tap",
      "+test=bist_resets +sram_fault=0.0.32.0,1.1.255.127,2.0.165.49,3.1.128.64,4.1.200.112,5.0.99.127,6.0.77.19,7.1.254.3 +sram_fault_ns=32000",
      "+test=idle",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ibc_ref.sv",
  "macros": [
    "fakeram_256x128",
    "ibc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/ibc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block16",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
