{
  "top": "coe_array",
  "files": [
    "build/eco/src/rtl/coe_clock_gate.v",
    "build/eco/src/rtl/coe_task_sram.v",
    "build/eco/src/rtl/coe_counter_sram.v",
    "build/eco/src/rtl/coe_sram_collar.v",
    "build/eco/src/rtl/coe_event_port.v",
    "build/eco/src/rtl/coe_counter_bank.v",
    "build/eco/src/rtl/coe_counter_unit.v",
    "build/eco/src/rtl/coe_wake_matcher.v",
    "build/eco/src/rtl/coe_lane.v",
    "build/eco/src/rtl/coe_issue_arbiter.v",
    "build/eco/src/rtl/coe_cfg_loader.v",
    "build/eco/src/rtl/coe_mbist_ctrl.v",
    "build/eco/src/rtl/coe_reset_pipe.v",
    "build/eco/src/rtl/coe_array.v"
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
    "top": "coe_tb",
    "files": [
      "build/eco/src/tb/models/fakeram_256x64.v",
      "build/eco/src/tb/models/fakeregfile_128x64.v",
      "build/eco/src/model/coe_ref_model.sv",
      "build/eco/src/tb/coe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=config",
      "+test=waits",
      "+test=hotbank",
      "+test=wake",
      "+test=errors",
      "+test=reset",
      "+test=mbist",
      "+test=workload",
      "+test=random",
      "+test=mbist_fault +mbist_fault=lanes[5].u_lane.u_hi +mbist_fault_bit=37 +mbist_expect=11",
      "+test=mbist_fault +mbist_fault=g_bank[2] +mbist_fault_bit=40 +mbist_fault_value=0 +mbist_expect=14",
      "+test=cancel"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/coe_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/coe_array_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}