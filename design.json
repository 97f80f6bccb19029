{
  "top": "chalk_csu",
  "files": [
    "rtl/chalk_csu_pkg.sv",
    "rtl/reset_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_divider.sv",
    "rtl/sram_64x256.sv",
    "rtl/particle_in.sv",
    "rtl/bspline_weights.sv",
    "rtl/plane_sequencer.sv",
    "rtl/charge_products.sv",
    "rtl/plane_unit.sv",
    "rtl/grid_out.sv",
    "rtl/csr_axil.sv",
    "rtl/chalk_csu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "chalk_csu_tb",
    "files": ["tb/chalk_csu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=exact16,auto_drop_rate",
      "+test=wrap,auto_drop_edge,auto_drop_drop_write",
      "+test=advance,sparse",
      "+test=backpressure,advance_stall",
      "+test=out_of_order,auto_drop,auto_drop_held,auto_drop_both",
      "+test=flush,origin_switch",
      "+test=core_reset,config_reset,auto_drop_core_reset,auto_drop_config_reset,config_reset_origin",
      "+test=reset_ready,power_up",
      "+test=registers,control,auto_drop_reset_write",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chalk_csu_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/chalk_csu_func.sdc"]},
  "goal": {"figure": "particle_rate_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": ["YodaNN binary-weight CNN accelerator paper, sections III-A and III-C"]}
}
