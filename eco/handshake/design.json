{
  "top": "dlu",
  "files": [
    "build/src/rtl/dlu_sync.sv",
    "build/src/rtl/dlu_reset_sync.sv",
    "build/src/rtl/dlu_clock_gate.sv",
    "build/src/rtl/dlu_clock_mux.sv",
    "build/src/rtl/dlu_sram_2p.sv",
    "build/src/rtl/dlu_bank.sv",
    "build/src/rtl/dlu_ring.sv",
    "build/src/rtl/dlu_tap.sv",
    "build/src/rtl/dlu_mbist.sv",
    "build/src/rtl/dlu_intake.sv",
    "build/src/rtl/dlu_store.sv",
    "build/src/rtl/dlu_hyp.sv",
    "build/src/rtl/dlu_xbar.sv",
    "build/src/rtl/dlu_interp.sv",
    "build/src/rtl/dlu_likelihood.sv",
    "build/src/rtl/dlu_peak.sv",
    "build/src/rtl/dlu_refine.sv",
    "build/src/rtl/dlu_result.sv",
    "build/src/rtl/dlu.sv"
  ],
  "inc": [
    "build/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dlu_tb",
    "files": [
      "build/src/tb/dlu_ref_pkg.sv",
      "build/src/tb/dlu_tb.sv"
    ],
    "inc": [
      "build/src/tb"
    ],
    "data": [
      "build/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency+ring_reset_take",
      "+test=mbist+mbist_phases+seq_mbist+copy_mbist",
      "+test=mbist_fault+mbist_tap_reset +fault_memory=g_bank[7].u_bank +fault_index=7",
      "+test=stalls+reset_sweep_reload",
      "+test=edges+reset_sweep_update",
      "+test=backpressure+seq_hold",
      "+test=config+seq_ring_reset+copy_ring_reset",
      "+test=resets+seq_core_reset+copy_core_reset+reload_power_up+reload_kept_update+reload_twice",
      "+test=malformed+seq_wrap+copy_unswept+reset_sweep_reload_ring",
      "+test=tap+seq_tap_reset+tap_after_reset+request_edges+tap_idcode+tap_update+request_clear",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/model/dlu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_detection_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
