{
  "top": "pebble_trk",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/pebble_trk.sv",
    "rtl/trk_clkctl.sv",
    "rtl/trk_clkgate.sv",
    "rtl/trk_corr.sv",
    "rtl/trk_corr_lane.sv",
    "rtl/trk_dedup.sv",
    "rtl/trk_ingest.sv",
    "rtl/trk_isolate.sv",
    "rtl/trk_match.sv",
    "rtl/trk_mbist.sv",
    "rtl/trk_out.sv",
    "rtl/trk_predict.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_ring.sv",
    "rtl/trk_sram_256x64.sv",
    "rtl/trk_sram_64x64.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_table.sv",
    "rtl/trk_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pebble_trk_tb",
    "files": [
      "tb/pebble_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=full_load",
      "+test=quarter_load",
      "+test=idle",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=each",
      "+test=edges",
      "+test=lost",
      "+test=dup",
      "+test=framing",
      "+test=resets",
      "+test=ring",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/pebble_trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pebble_trk_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_pass",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
