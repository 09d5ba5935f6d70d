{
  "top": "rooibos_bdp",
  "files": [
    "rtl/bdp_arbiter.sv",
    "rtl/bdp_bist.sv",
    "rtl/bdp_clock_gate.sv",
    "rtl/bdp_contexts.sv",
    "rtl/bdp_correlator.sv",
    "rtl/bdp_counters.sv",
    "rtl/bdp_diffmul.sv",
    "rtl/bdp_history.sv",
    "rtl/bdp_ingress.sv",
    "rtl/bdp_packetizer.sv",
    "rtl/bdp_peak.sv",
    "rtl/bdp_readout.sv",
    "rtl/bdp_regs.sv",
    "rtl/bdp_reset_sync.sv",
    "rtl/bdp_ring.sv",
    "rtl/bdp_sram_hist.sv",
    "rtl/bdp_sram_ring.sv",
    "rtl/bdp_stream_out.sv",
    "rtl/bdp_timebase.sv",
    "rtl/rooibos_bdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "cfg_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_rooibos_bdp",
    "files": [
      "build/bench/model/bdp_model_pkg.sv",
      "build/bench/tb/bdp_bench_pkg.sv",
      "build/bench/tb/tb_rooibos_bdp.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=overrun",
      "+test=exhaustion",
      "+test=registers",
      "+test=timing",
      "+test=bist",
      "+test=cutthrough",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets",
      "+test=detector"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/bench/model/bdp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_idle_beats",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
