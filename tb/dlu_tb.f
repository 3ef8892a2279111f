rtl/dlu_sync.sv
rtl/dlu_reset_sync.sv
rtl/dlu_clock_gate.sv
rtl/dlu_clock_mux.sv
rtl/dlu_ring.sv
rtl/dlu_tap.sv
rtl/dlu_mbist.sv
rtl/dlu_intake.sv
rtl/dlu_store.sv
rtl/dlu_sram_2p.sv
rtl/dlu_bank.sv
rtl/dlu_hyp.sv
rtl/dlu_xbar.sv
rtl/dlu_interp.sv
rtl/dlu_likelihood.sv
rtl/dlu_peak.sv
rtl/dlu_refine.sv
rtl/dlu_result.sv
rtl/dlu.sv
tb/sram_model.sv
tb/dlu_ref_pkg.sv
tb/dlu_tb.sv
