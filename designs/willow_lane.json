{
  "top": "willow_lane",
  "files": [
    "rtl/common/willow_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/hist_sram.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_mirror.sv",
    "rtl/common/ring_stage.sv",
    "rtl/common/scan_head.sv",
    "rtl/common/scan_lfsr.sv",
    "rtl/common/sync_bit.sv",
    "rtl/lane/correlator.sv",
    "rtl/lane/fold.sv",
    "rtl/lane/hist_bank.sv",
    "rtl/lane/label_gen.sv",
    "rtl/lane/lane_clock_reset.sv",
    "rtl/lane/lane_scan.sv",
    "rtl/lane/lane_seq.sv",
    "rtl/lane/mbist.sv",
    "rtl/lane/metric.sv",
    "rtl/lane/ring_node.sv",
    "rtl/lane/tap_in.sv",
    "rtl/lane/willow_lane.sv"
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
    "top": "willow_lane_tb",
    "files": [
      "tb/willow_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hypotheses",
      "+test=gaps +seed=2",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=resets +seed=5",
      "+test=ring +seed=6",
      "+test=bist +seed=7",
      "+test=bist_fault +sram_stuck_path=g_sram[1] +sram_stuck_bit=40 +fault_sram=1",
      "+test=bist_fault +sram_stuck_path=g_sram[4] +sram_stuck_bit=7 +fault_sram=4",
      "+test=shift_fill +seed=11 +shift_period_ns=3.556",
      "+test=start_window +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/willow_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/willow_lane/config.mk",
    "sdc": [
      "constraints/willow_lane/func.sdc"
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
