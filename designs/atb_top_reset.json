{
  "top": "atb_top",
  "files": [
    "build/reset_source/rtl/atb_pkg.sv",
    "build/reset_source/rtl/atb_bf16_mul.sv",
    "build/reset_source/rtl/atb_clock_gate.sv",
    "build/reset_source/rtl/atb_column.sv",
    "build/reset_source/rtl/atb_drain_ctrl.sv",
    "build/reset_source/rtl/atb_ds_unit.sv",
    "build/reset_source/rtl/atb_exp_bf16.sv",
    "build/reset_source/rtl/atb_fabric.sv",
    "build/reset_source/rtl/atb_fp32_add.sv",
    "build/reset_source/rtl/atb_fp32_bf16_mul.sv",
    "build/reset_source/rtl/atb_prob_pipe.sv",
    "build/reset_source/rtl/atb_psum_add_unit.sv",
    "build/reset_source/rtl/atb_reset_ctrl.sv",
    "build/reset_source/rtl/atb_rotate_unit.sv",
    "build/reset_source/rtl/atb_sram_psum.sv",
    "build/reset_source/rtl/atb_sram_query.sv",
    "build/reset_source/rtl/atb_sram_stat.sv",
    "build/reset_source/rtl/atb_sram_table.sv",
    "build/reset_source/rtl/atb_status.sv",
    "build/reset_source/rtl/atb_stream_ctrl.sv",
    "build/reset_source/rtl/atb_top.sv",
    "build/reset_source/rtl/atb_lane.sv",
    "build/reset_source/rtl/atb_drain_convert.sv",
    "build/reset_source/rtl/atb_tile.sv"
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
      "build/reset_source/tb/atb_model_pkg.sv",
      "build/reset_source/tb/atb_tb_pkg.sv",
      "build/reset_source/tb/atb_tb.sv"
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
      "+test=cut",
      "+test=random +seed=1 +seeds=3",
      "+test=random +seed=8 +seeds=2 +cuts=30"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/reset_source/tb/atb_model_pkg.sv",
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
