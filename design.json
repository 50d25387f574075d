{
  "top": "willow_top",
  "files": [
    "rtl/common/willow_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "willow_top_tb",
    "files": [
      "tb/top_bench_pkg.sv",
      "tb/top_ring_master.sv",
      "tb/top_tap_driver.sv",
      "tb/top_decision_port.sv",
      "tb/top_scan_monitor.sv",
      "tb/willow_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offset_reference +seed=1 +near_tie=0",
      "+test=offset_reference +seed=2 +near_tie=1",
      "+test=backpressure +seed=3 +near_tie=2",
      "+test=core_reset +seed=4 +near_tie=3",
      "+test=ring_reset +seed=5 +near_tie=4",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +near_tie=5",
      "+test=resets +seed=7 +disable_take +near_tie=6",
      "+test=bist +seed=8 +sram_stuck_path=u_lane5.u_bank.g_sram[4]. +sram_stuck_bit=40 +fault_lane=5 +fault_sram=4",
      "+test=bist +seed=12 +sram_stuck_path=.g_sram[1]. +sram_stuck_bit=22 +fault_every_lane +fault_sram=1",
      "+test=ring +seed=9 +near_tie=7",
      "+test=shift_fill +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/willow_model.py",
  "macros": [
    "fakeregfile_128x64",
    "willow_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/willow_top/config.mk",
    "sdc": [
      "constraints/willow_top/func.sdc"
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
