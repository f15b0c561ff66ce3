{
  "top": "carnedd_rec",
  "files": [
    "rtl/carnedd_rec.v",
    "rtl/pass_through.v",
    "rtl/quad_ingest.v",
    "rtl/synd_ingest.v",
    "rtl/demapper.v",
    "rtl/demap_lane.v",
    "rtl/ldpc_decoder.v",
    "rtl/layer_sequencer.v",
    "rtl/posterior_store.v",
    "rtl/circulant_rotator.v",
    "rtl/check_unit.v",
    "rtl/frame_control.v",
    "rtl/key_output.v",
    "rtl/axil_regs.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x32.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axil_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "carnedd_rec_tb",
    "files": ["tb/carnedd_rec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=iterations",
      "+test=r5",
      "+test=sparse",
      "+test=config",
      "+test=tlast",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=both_resets",
      "+test=reset_window",
      "+test=r1",
      "+test=enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/carnedd_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/carnedd_rec_func.sdc"]},
  "goal": {"figure": "frame_cycle_margin", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
