{
  "top": "tsf",
  "files": [
    "build/mbist_fall/rtl/tsf_pkg.sv",
    "build/mbist_fall/rtl/tsf.sv",
    "build/mbist_fall/rtl/tsf_bank.sv",
    "build/mbist_fall/rtl/tsf_clock_gate.sv",
    "build/mbist_fall/rtl/tsf_clock_mux.sv",
    "build/mbist_fall/rtl/tsf_completion.sv",
    "build/mbist_fall/rtl/tsf_fill_arb.sv",
    "build/mbist_fall/rtl/tsf_fill_port.sv",
    "build/mbist_fall/rtl/tsf_init_ctrl.sv",
    "build/mbist_fall/rtl/tsf_inv_port.sv",
    "build/mbist_fall/rtl/tsf_mbist_collar.sv",
    "build/mbist_fall/rtl/tsf_mbist_ctrl.sv",
    "build/mbist_fall/rtl/tsf_regs.sv",
    "build/mbist_fall/rtl/tsf_reset_sync.sv",
    "build/mbist_fall/rtl/tsf_ring_node.sv",
    "build/mbist_fall/rtl/tsf_shootdown.sv",
    "build/mbist_fall/rtl/tsf_snoop_pipe.sv",
    "build/mbist_fall/rtl/tsf_sram.sv",
    "build/mbist_fall/rtl/tsf_sync.sv",
    "build/mbist_fall/rtl/tsf_walk_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsf_tb",
    "files": [
      "build/mbist_fall/tb/tsf_lookup.sv",
      "build/mbist_fall/tb/tsf_inv_duty.sv",
      "build/mbist_fall/tb/tsf_ref_model.sv",
      "build/mbist_fall/tb/tsf_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_stuck +sram_stuck=6,77,13,1",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=inactive",
      "+test=directed",
      "+test=backpressure +sram_stuck=9,150,20,1",
      "+test=random +seed=1 +sram_stuck=5,150,20,1",
      "+test=random +seed=2 +sram_stuck=10,151,25,1",
      "+test=error_log +sram_stuck=9,150,20,1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mbist_fall/tb/tsf_ref_model.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tsf_func.sdc",
      "constraints/tsf_shift.sdc",
      "constraints/tsf_mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snoops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
