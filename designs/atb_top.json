{
  "top": "atb_top",
  "files": [
    "rtl/atb_pkg.sv",
    "rtl/atb_bf16_mul.sv",
    "rtl/atb_clock_gate.sv",
    "rtl/atb_column.sv",
    "rtl/atb_drain_ctrl.sv",
    "rtl/atb_ds_unit.sv",
    "rtl/atb_exp_bf16.sv",
    "rtl/atb_fabric.sv",
    "rtl/atb_fp32_add.sv",
    "rtl/atb_fp32_bf16_mul.sv",
    "rtl/atb_prob_pipe.sv",
    "rtl/atb_psum_add_unit.sv",
    "rtl/atb_reset_ctrl.sv",
    "rtl/atb_rotate_unit.sv",
    "rtl/atb_sram_psum.sv",
    "rtl/atb_sram_query.sv",
    "rtl/atb_sram_stat.sv",
    "rtl/atb_sram_table.sv",
    "rtl/atb_status.sv",
    "rtl/atb_stream_ctrl.sv",
    "rtl/atb_top.sv",
    "rtl/atb_lane.sv",
    "rtl/atb_drain_convert.sv",
    "rtl/atb_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "atb_tb",
    "files": [
      "tb/atb_model_pkg.sv",
      "tb/atb_tb_pkg.sv",
      "tb/atb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=back_to_back",
      "+test=bank_order",
      "+test=rows",
      "+test=corners",
      "+test=malformed",
      "+test=errors",
      "+test=late_table",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/atb_model_pkg.sv",
  "macros": [
    "atb_tile",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atb_top/setup.tcl",
    "sdc": [
      "constraints/atb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
