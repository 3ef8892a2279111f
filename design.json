{
  "top": "dlu",
  "files": [
    "rtl/dlu_sync.sv",
    "rtl/dlu_reset_sync.sv",
    "rtl/dlu_clock_gate.sv",
    "rtl/dlu_clock_mux.sv",
    "rtl/dlu_sram_2p.sv",
    "rtl/dlu_bank.sv",
    "rtl/dlu_ring.sv",
    "rtl/dlu_tap.sv",
    "rtl/dlu_mbist.sv",
    "rtl/dlu_intake.sv",
    "rtl/dlu_store.sv",
    "rtl/dlu_hyp.sv",
    "rtl/dlu_xbar.sv",
    "rtl/dlu_interp.sv",
    "rtl/dlu_likelihood.sv",
    "rtl/dlu_peak.sv",
    "rtl/dlu_refine.sv",
    "rtl/dlu_result.sv",
    "rtl/dlu.sv"
  ],
  "inc": [
    "rtl"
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
      "tb/dlu_ref_pkg.sv",
      "tb/dlu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist+mbist_phases+seq_mbist+copy_mbist",
      "+test=mbist_fault +fault_memory=g_bank[7].u_bank +fault_index=7",
      "+test=stalls",
      "+test=edges",
      "+test=backpressure+seq_hold",
      "+test=config+seq_ring_reset+copy_ring_reset",
      "+test=resets+seq_core_reset+copy_core_reset",
      "+test=malformed+seq_wrap+copy_unswept",
      "+test=tap+seq_tap_reset+tap_after_reset+request_edges",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dlu_model.py",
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
