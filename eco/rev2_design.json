{
  "top": "clarence_rdc",
  "files": [
    "build/rev2/src/rtl/rdc_pkg.sv",
    "build/rev2/src/rtl/rdc_sync.sv",
    "build/rev2/src/rtl/rdc_reset_sync.sv",
    "build/rev2/src/rtl/rdc_clock_gate.sv",
    "build/rev2/src/rtl/rdc_reset_ctrl.sv",
    "build/rev2/src/rtl/rdc_sram.sv",
    "build/rev2/src/rtl/rdc_limit_eq.sv",
    "build/rev2/src/rtl/rdc_fir.sv",
    "build/rev2/src/rtl/rdc_lms.sv",
    "build/rev2/src/rtl/rdc_rll_slicer.sv",
    "build/rev2/src/rtl/rdc_equalizer.sv",
    "build/rev2/src/rtl/rdc_branch_metric.sv",
    "build/rev2/src/rtl/rdc_acs.sv",
    "build/rev2/src/rtl/rdc_best_state.sv",
    "build/rev2/src/rtl/rdc_traceback.sv",
    "build/rev2/src/rtl/rdc_ref_train.sv",
    "build/rev2/src/rtl/rdc_detector.sv",
    "build/rev2/src/rtl/rdc_packer.sv",
    "build/rev2/src/rtl/rdc_async_fifo.sv",
    "build/rev2/src/rtl/rdc_cmd_decoder.sv",
    "build/rev2/src/rtl/rdc_regs.sv",
    "build/rev2/src/rtl/rdc_cfg_xfer.sv",
    "build/rev2/src/rtl/rdc_readback.sv",
    "build/rev2/src/rtl/rdc_output_arbiter.sv",
    "build/rev2/src/rtl/rdc_ecc_pass.sv",
    "build/rev2/src/rtl/clarence_rdc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ch_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "sys_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "ch_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "sys_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "clarence_rdc_tb",
    "files": ["build/rev2/src/tb/clarence_rdc_tb.sv"],
    "inc": ["build/rev2/src/tb"],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=registers +then=overflow_status",
      "+test=commands",
      "+test=ch_reset",
      "+test=ch_reset_short",
      "+test=sys_reset +then=held_sys_reset",
      "+test=ecc",
      "+test=adapt",
      "+test=iso2t",
      "+test=settings +then=directed",
      "+test=noisy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdc_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/clarence_rdc_flow.sdc"]
  },
  "goal": {"figure": "bench_channel_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
