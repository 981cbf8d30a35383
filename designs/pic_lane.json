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
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pic_tb",
    "files": [
      "rtl/pic_clock_gate.sv",
      "rtl/pic_clock_mux.sv",
      "rtl/pic_reset_sync.sv",
      "rtl/pic_sync.sv",
      "rtl/pic_sram_256x64.sv",
      "rtl/pic_sram_256x256.sv",
      "rtl/pic_desc_stage.sv",
      "rtl/pic_event_if.sv",
      "rtl/pic_index.sv",
      "rtl/pic_apb.sv",
      "rtl/pic_sequencer.sv",
      "rtl/pic_top.sv",
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_256x256.sv",
      "tb/pic_ref_model.sv",
      "tb/pic_tb_pkg.sv",
      "tb/pic_tb_tests.sv",
      "tb/pic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=races",
      "+test=errors",
      "+test=operations",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_evt",
      "+test=reset_apb",
      "+test=protocol",
      "+test=writeback_age"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pic_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pic_lane/config.mk",
    "sdc": [
      "constraints/pic_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
