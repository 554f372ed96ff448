{
  "top": "atb_tile",
  "files": [
    "rtl/atb_pkg.sv",
    "rtl/atb_clock_gate.sv",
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
      "rtl/atb_bf16_mul.sv",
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
      "models/fakeram7_256x256.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram7_256x32.sv",
      "tb/atb_model_pkg.sv",
      "tb/atb_tb_pkg.sv",
      "tb/atb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "instance": "dut.u_tile_0",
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
  "spec": "doc/arithmetic.rst",
  "model": "tb/atb_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/atb_tile/setup.tcl",
    "sdc": [
      "constraints/atb_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
