{
  "top": "dtlb_top",
  "files": [
    "rtl/dtlb_sram.sv",
    "rtl/dtlb_clock_gate.sv",
    "rtl/dtlb_tag_cam.sv",
    "rtl/dtlb_priority_select.sv",
    "rtl/dtlb_plru.sv",
    "rtl/dtlb_bank_datapath.sv",
    "rtl/dtlb_bank.sv",
    "rtl/dtlb_replay_buffer.sv",
    "rtl/dtlb_bank_arbiter.sv",
    "rtl/dtlb_response_crossbar.sv",
    "rtl/dtlb_miss_queue.sv",
    "rtl/dtlb_reqresp.sv",
    "rtl/dtlb_sync.sv",
    "rtl/dtlb_ahb_slave.sv",
    "rtl/dtlb_cdc_bridge.sv",
    "rtl/dtlb_maintenance.sv",
    "rtl/dtlb_l2_interface.sv",
    "rtl/dtlb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.067,
      "target_ns": 1.067
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtlb_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=order",
      "+test=merge",
      "+test=walks",
      "+test=ahb",
      "+test=stale,traffic",
      "+test=reset",
      "+test=parity",
      "+test=random +seed=1 +last_seed=5",
      "+test=cases,refill_cover,repeated_miss,command_cut,operand_cut,admission",
      "+test=bridge +fabric_period_ns=0.85 +fabric_phase_ns=0.37"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dtlb_reference_model.sv",
  "macros": [
    "fakeram_32x46",
    "dtlb_bank",
    "dtlb_reqresp"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtlb_top/config.mk",
    "sdc": [
      "constraints/dtlb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_translations_per_cycle",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}