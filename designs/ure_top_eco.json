{
  "top": "ure_top",
  "files": [
    "build/ure_top_eco/patch/rtl/ure_pkg.sv",
    "build/ure_top_eco/patch/rtl/ure_sram_sp_256x64.sv",
    "build/ure_top_eco/patch/rtl/ure_clock_gate.sv",
    "build/ure_top_eco/patch/rtl/ure_sync.sv",
    "build/ure_top_eco/patch/rtl/ure_part_*.sv",
    "build/ure_top_eco/patch/rtl/ure_partition.sv",
    "build/ure_top_eco/patch/rtl/ure_sram_tp_256x32.sv",
    "build/ure_top_eco/patch/rtl/ure_reset_sync.sv",
    "build/ure_top_eco/patch/rtl/ure_engine_*.sv",
    "build/ure_top_eco/patch/rtl/ure_top_*.sv",
    "build/ure_top_eco/patch/rtl/ure_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_line",
      "period_ns": 6.43,
      "target_ns": 6.43
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_line_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ure_tb",
    "files": [
      "build/ure_top_eco/bench/tb/ure_tb_pkg.sv",
      "build/ure_top_eco/bench/tb/ure_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/replay.config.hex",
      "tests/cases/replay.stimulus.hex",
      "tests/cases/replay.expect.hex",
      "tests/cases/replay.counters.hex"
    ],
    "seconds": 40,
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
      "+test=move_cut",
      "+test=move_cut_twice",
      "+test=replay"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ure_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ure_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ure_top.mk",
    "sdc": [
      "constraints/ure_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
