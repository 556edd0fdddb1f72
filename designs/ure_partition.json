{
  "top": "ure_partition",
  "files": [
    "rtl/ure_pkg.sv",
    "rtl/ure_sram_sp_256x64.sv",
    "rtl/ure_clock_gate.sv",
    "rtl/ure_sync.sv",
    "rtl/ure_part_*.sv",
    "rtl/ure_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_line",
      "period_ns": 6.43,
      "target_ns": 6.43
    }
  ],
  "reset": {
    "port": "rst_line_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "ure_partition_tb",
    "files": [
      "tb/ure_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=traffic +seed=2",
      "+test=skid",
      "+test=drain",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=overflow",
      "+test=throughput",
      "+test=hec",
      "+test=generation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ure_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ure_partition.mk",
    "sdc": [
      "constraints/ure_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partition_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}