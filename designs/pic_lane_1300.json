{
  "top": "pic_lane",
  "files": [
    "rtl/pic_pkg.sv",
    "rtl/pic_sram_256x128.sv",
    "rtl/pic_secded_encode.sv",
    "rtl/pic_secded_decode.sv",
    "rtl/pic_lane_arbiter.sv",
    "rtl/pic_lane_bank.sv",
    "rtl/pic_lane_counters.sv",
    "rtl/pic_lane_dispatch.sv",
    "rtl/pic_lane_pick.sv",
    "rtl/pic_lane_lookup.sv",
    "rtl/pic_lane_match.sv",
    "rtl/pic_lane_rewrite.sv",
    "rtl/pic_lane_table.sv",
    "rtl/pic_lane_write_buffer.sv",
    "rtl/pic_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7692,
      "target_ns": 0.7692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pic_lane_tb",
    "files": [
      "tb/lane/pic_lane_ref_model.sv",
      "tb/lane/pic_lane_tb_pkg.sv",
      "tb/lane/pic_lane_tests.sv",
      "tb/lane/pic_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=timing",
      "+test=operations",
      "+test=errors",
      "+test=banks",
      "+test=order",
      "+test=credits",
      "+test=table",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lane/pic_lane_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pic_lane/grade_1300.mk",
    "sdc": [
      "constraints/pic_lane_1300.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
