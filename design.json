{
  "top": "clarence_rdc",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_sync.sv",
    "rtl/rdc_reset_sync.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_reset_ctrl.sv",
    "rtl/rdc_sram.sv",
    "rtl/rdc_limit_eq.sv",
    "rtl/rdc_fir.sv",
    "rtl/rdc_lms.sv",
    "rtl/rdc_rll_slicer.sv",
    "rtl/rdc_equalizer.sv",
    "rtl/rdc_branch_metric.sv",
    "rtl/rdc_acs.sv",
    "rtl/rdc_best_state.sv",
    "rtl/rdc_traceback.sv",
    "rtl/rdc_ref_train.sv",
    "rtl/rdc_detector.sv",
    "rtl/rdc_packer.sv",
    "rtl/rdc_async_fifo.sv",
    "rtl/rdc_cmd_decoder.sv",
    "rtl/rdc_regs.sv",
    "rtl/rdc_cfg_xfer.sv",
    "rtl/rdc_readback.sv",
    "rtl/rdc_output_arbiter.sv",
    "rtl/rdc_ecc_pass.sv",
    "rtl/clarence_rdc.sv"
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
    "files": ["tb/clarence_rdc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=registers",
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
