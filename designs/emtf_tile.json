{
  "top": "emtf_tile",
  "files": [
    "rtl/emtf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/hit_store.sv",
    "rtl/row_decode.sv",
    "rtl/halo_xchg.sv",
    "rtl/pattern_match.sv",
    "rtl/rank.sv",
    "rtl/nms.sv",
    "rtl/row_best.sv",
    "rtl/zone_best.sv",
    "rtl/tile_cfg.sv",
    "rtl/emtf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8316, "target_ns": 0.8316}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "emtf_top_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/hit_image_ram.sv",
      "rtl/weight_ram.sv",
      "rtl/lane_rx.sv",
      "rtl/ring_ctl.sv",
      "rtl/config_rx.sv",
      "rtl/replay.sv",
      "rtl/sweep_ctl.sv",
      "rtl/cand_merge.sv",
      "rtl/readback.sv",
      "rtl/pt_net.sv",
      "rtl/track_tx.sv",
      "rtl/emtf_top.sv",
      "macros/fakeregfile_64x64.sv",
      "macros/fakeram7_256x32.sv",
      "tb/emtf_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/emtf_tile/config.mk",
    "sdc": ["constraints/emtf_tile/func.sdc"]
  },
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
