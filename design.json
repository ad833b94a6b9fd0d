{
  "top": "gundi_evs",
  "files": [
    "rtl/evs_sram_1p512x64.v",
    "rtl/evs_sram_2p256x16.v",
    "rtl/evs_clock_gate.v",
    "rtl/evs_clock_mux.v",
    "rtl/evs_sync.v",
    "rtl/evs_reset_sync.v",
    "rtl/evs_test_control.v",
    "rtl/evs_add_fifo.v",
    "rtl/evs_ingress.v",
    "rtl/evs_core_picker.v",
    "rtl/evs_slice.v",
    "rtl/evs_return_merge.v",
    "rtl/evs_queue_grant.v",
    "rtl/evs_queue_manager.v",
    "rtl/evs_dispatch_port.v",
    "rtl/evs_fabric_if.v",
    "rtl/evs_config_bank.v",
    "rtl/evs_sched_regs.v",
    "rtl/gundi_evs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sched_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "sched_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gundi_evs_tb",
    "files": [
      "tb/evs_ref_model.sv",
      "tb/gundi_evs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_flow",
      "+test=groups",
      "+test=weight0",
      "+test=ahb",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=full",
      "+test=retry",
      "+test=sustained",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/evs_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gundi_evs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles_per_op",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
