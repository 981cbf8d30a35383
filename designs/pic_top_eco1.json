{
  "top": "pic_top",
  "files": [
    "build/eco1/rtl/pic_pkg.sv",
    "build/eco1/rtl/pic_clock_gate.sv",
    "build/eco1/rtl/pic_clock_mux.sv",
    "build/eco1/rtl/pic_reset_sync.sv",
    "build/eco1/rtl/pic_sync.sv",
    "build/eco1/rtl/pic_sram_256x64.sv",
    "build/eco1/rtl/pic_sram_256x128.sv",
    "build/eco1/rtl/pic_sram_256x256.sv",
    "build/eco1/rtl/pic_secded_encode.sv",
    "build/eco1/rtl/pic_secded_decode.sv",
    "build/eco1/rtl/pic_lane_arbiter.sv",
    "build/eco1/rtl/pic_lane_bank.sv",
    "build/eco1/rtl/pic_lane_counters.sv",
    "build/eco1/rtl/pic_lane_dispatch.sv",
    "build/eco1/rtl/pic_lane_pick.sv",
    "build/eco1/rtl/pic_lane_lookup.sv",
    "build/eco1/rtl/pic_lane_match.sv",
    "build/eco1/rtl/pic_lane_rewrite.sv",
    "build/eco1/rtl/pic_lane_table.sv",
    "build/eco1/rtl/pic_lane_write_buffer.sv",
    "build/eco1/rtl/pic_lane.sv",
    "build/eco1/rtl/pic_desc_stage.sv",
    "build/eco1/rtl/pic_event_if.sv",
    "build/eco1/rtl/pic_index.sv",
    "build/eco1/rtl/pic_apb.sv",
    "build/eco1/rtl/pic_sequencer.sv",
    "build/eco1/rtl/pic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_evt",
      "period_ns": 1.6666,
      "target_ns": 1.6666
    },
    {
      "port": "clk_fab",
      "period_ns": 0.7142,
      "target_ns": 0.7142
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 5,
      "target_ns": 5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_evt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pic_tb",
    "files": [
      "build/eco1/tb/pic_ref_model.sv",
      "build/eco1/tb/pic_tb_pkg.sv",
      "build/eco1/tb/pic_tb_tests.sv",
      "build/eco1/tb/pic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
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
  "model": "build/eco1/tb/pic_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "pic_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pic_top/config.mk",
    "sdc": [
      "constraints/pic_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
