{
  "top": "dtlb_reqresp",
  "files": [
    "rtl/dtlb_clock_gate.sv",
    "rtl/dtlb_replay_buffer.sv",
    "rtl/dtlb_bank_arbiter.sv",
    "rtl/dtlb_response_crossbar.sv",
    "rtl/dtlb_miss_queue.sv",
    "rtl/dtlb_reqresp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.067,
      "target_ns": 1.067
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dtlb_tb",
    "files": [
      "rtl/dtlb_sram.sv",
      "rtl/dtlb_tag_cam.sv",
      "rtl/dtlb_priority_select.sv",
      "rtl/dtlb_plru.sv",
      "rtl/dtlb_bank_datapath.sv",
      "rtl/dtlb_bank.sv",
      "rtl/dtlb_sync.sv",
      "rtl/dtlb_ahb_slave.sv",
      "rtl/dtlb_cdc_bridge.sv",
      "rtl/dtlb_maintenance.sv",
      "rtl/dtlb_l2_interface.sv",
      "rtl/dtlb_top.sv",
      "tb/fakeram_32x46.sv",
      "tb/dtlb_bench_pkg.sv",
      "tb/dtlb_reference_model.sv",
      "tb/dtlb_lsu_driver.sv",
      "tb/dtlb_l2_model.sv",
      "tb/dtlb_fabric_master.sv",
      "tb/dtlb_scoreboard.sv",
      "tb/dtlb_tests.sv",
      "tb/dtlb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_reqresp",
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=order",
      "+test=merge",
      "+test=walks",
      "+test=ahb",
      "+test=stale",
      "+test=traffic",
      "+test=reset",
      "+test=parity",
      "+test=random +seed=1",
      "+test=cases,admission"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dtlb_reference_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtlb_reqresp/config.mk",
    "sdc": [
      "constraints/dtlb_reqresp.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}