{
  "top": "rooibos_bdp",
  "files": [
    "build/eco/source/rtl/bdp_arbiter.sv",
    "build/eco/source/rtl/bdp_bist.sv",
    "build/eco/source/rtl/bdp_clock_gate.sv",
    "build/eco/source/rtl/bdp_contexts.sv",
    "build/eco/source/rtl/bdp_correlator.sv",
    "build/eco/source/rtl/bdp_counters.sv",
    "build/eco/source/rtl/bdp_diffmul.sv",
    "build/eco/source/rtl/bdp_history.sv",
    "build/eco/source/rtl/bdp_ingress.sv",
    "build/eco/source/rtl/bdp_packetizer.sv",
    "build/eco/source/rtl/bdp_peak.sv",
    "build/eco/source/rtl/bdp_readout.sv",
    "build/eco/source/rtl/bdp_regs.sv",
    "build/eco/source/rtl/bdp_reset_sync.sv",
    "build/eco/source/rtl/bdp_ring.sv",
    "build/eco/source/rtl/bdp_sram_hist.sv",
    "build/eco/source/rtl/bdp_sram_ring.sv",
    "build/eco/source/rtl/bdp_stream_out.sv",
    "build/eco/source/rtl/bdp_timebase.sv",
    "build/eco/source/rtl/rooibos_bdp.sv"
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
      "build/eco/source/model/bdp_model_pkg.sv",
      "build/eco/source/tb/bdp_bench_pkg.sv",
      "build/eco/source/tb/tb_rooibos_bdp.sv"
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
  "model": "build/eco/source/model/bdp_model_pkg.sv",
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
