{
  "top": "jd_top",
  "files": [
    "rtl/jd_pkg.sv",
    "rtl/jd_clock_gate.sv",
    "rtl/jd_sync.sv",
    "rtl/jd_reset_sync.sv",
    "rtl/jd_sram_1p.sv",
    "rtl/jd_sram_2p.sv",
    "rtl/jd_lane.sv",
    "rtl/jd_rsqrt.sv",
    "rtl/jd_chip_tracker.sv",
    "rtl/jd_chip_writer.sv",
    "rtl/jd_chip_buffer.sv",
    "rtl/jd_correlator.sv",
    "rtl/jd_cmd_decoder.sv",
    "rtl/jd_formatter.sv",
    "rtl/jd_crossbar.sv",
    "rtl/jd_kalman.sv",
    "rtl/jd_sequencer.sv",
    "rtl/jd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "fe_clk",
      "period_ns": 97.656,
      "target_ns": 97.656
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jd_tb",
    "files": [
      "tb/jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=kalman +seed=2",
      "+test=cases +seed=3",
      "+test=core_reset +seed=4",
      "+test=core_reset +seed=8",
      "+test=fe_reset +seed=5",
      "+test=fe_reset +seed=9",
      "+test=reset_min +seed=6",
      "+test=backpressure +seed=7",
      "+test=held_results +seed=11",
      "+test=ls_reload +seed=12",
      "+test=pairing +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}