{
  "top": "ati_engine",
  "files": [
    "rtl/ati_pkg.sv",
    "rtl/ati_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/tile_bank.sv",
    "rtl/look_bank.sv",
    "rtl/stream_in.sv",
    "rtl/tile_reader.sv",
    "rtl/resampler.sv",
    "rtl/interferogram.sv",
    "rtl/cfar_mask.sv",
    "rtl/multilook.sv",
    "rtl/phase_engine.sv",
    "rtl/tail.sv",
    "rtl/stream_out.sv",
    "rtl/config_ring.sv",
    "rtl/ati_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.69,
      "target_ns": 7.69
    },
    {
      "port": "ring_clk",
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
    }
  ],
  "bench": {
    "top": "ati_engine_tb",
    "files": [
      "model/ati_model_pkg.sv",
      "tb/ati_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=drift",
      "+test=holds",
      "+test=resets",
      "+test=updates +then=cfg_window",
      "+test=target",
      "+test=malformed",
      "+test=saturate",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ati_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 27
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
