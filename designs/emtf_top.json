{
  "top": "emtf_top",
  "files": [
    "rtl/emtf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/spine_reg.sv",
    "rtl/hit_image_ram.sv",
    "rtl/weight_ram.sv",
    "rtl/hit_store.sv",
    "rtl/row_decode.sv",
    "rtl/halo_xchg.sv",
    "rtl/pattern_match.sv",
    "rtl/rank.sv",
    "rtl/nms.sv",
    "rtl/row_best.sv",
    "rtl/zone_best.sv",
    "rtl/tile_cfg.sv",
    "rtl/emtf_tile.sv",
    "rtl/lane_rx.sv",
    "rtl/ring_ctl.sv",
    "rtl/config_rx.sv",
    "rtl/replay.sv",
    "rtl/sweep_ctl.sv",
    "rtl/cand_merge.sv",
    "rtl/readback.sv",
    "rtl/pt_net.sv",
    "rtl/track_tx.sv",
    "rtl/emtf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8316, "target_ns": 0.8316},
    {"port": "link_clk", "period_ns": 1.6633, "target_ns": 1.6633}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "emtf_top_tb",
    "files": [
      "macros/fakeregfile_64x64.sv",
      "macros/fakeram7_256x32.sv",
      "tb/emtf_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=partial",
      "+test=idle",
      "+test=config",
      "+test=reset_link",
      "+test=reset_core",
      "+test=reset_both",
      "+test=protocol",
      "+test=review +link_step_ps=50",
      "+test=stress +verilator+rand+reset+2 +verilator+seed+7",
      "+test=directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_cases.py",
  "macros": ["fakeregfile_64x64", "fakeram7_256x32", "emtf_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/emtf_top/config.mk",
    "sdc": ["constraints/emtf_top/func.sdc"]
  },
  "goal": {"figure": "bench_cycles_per_crossing", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
