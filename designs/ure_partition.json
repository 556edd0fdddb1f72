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
    "top": "ure_tb",
    "files": [
      "rtl/ure_sram_tp_256x32.sv",
      "rtl/ure_reset_sync.sv",
      "rtl/ure_engine_*.sv",
      "rtl/ure_top_*.sv",
      "rtl/ure_top.sv",
      "tb/ure_tb_pkg.sv",
      "tb/ure_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/replay.config.hex",
      "tests/cases/replay.stimulus.hex",
      "tests/cases/replay.expect.hex",
      "tests/cases/replay.counters.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=faults",
      "+test=typeb",
      "+test=heads",
      "+test=errors",
      "+test=backpressure",
      "+test=age",
      "+test=registers",
      "+test=resets",
      "+test=recovery",
      "+test=replay"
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