# ==============================================================
#  eco.mk   ECO 1, result sequence number: sources
# ==============================================================

ECO1_DIR     = $(BUILD_DIR)/eco1
ECO1_SRC     = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/result_sequence/*.patch))
ECO1_BASE    = rtl tb model tests design.json

.PHONY: eco1-sources eco1-model

# The patched copy of the release 1.0 sources. rtl/, tb/, model/ and
# tests/ stay as released, and the copy is made again whenever a
# patch or a released file changes.
eco1-sources: $(ECO1_SRC)/applied.txt

$(ECO1_SRC)/applied.txt: $(ECO1_PATCHES) $(shell find $(ECO1_BASE) -type f 2>/dev/null)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_BASE) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@# test.patch changes the model and the case generator; the case files
	@# of the copy are written afresh, with the sequence in every result.
	cd $(ECO1_SRC) && python3 model/gen_cases.py
	@printf '%s\n' $(ECO1_PATCHES) > $@

# The patched model's self-test, run in the copy
eco1-model: eco1-sources
	cd $(ECO1_SRC) && python3 model/test_model.py

# ==============================================================
#  Layout
# ==============================================================

ECO1_FLOW     = $(ECO1_DIR)/flow
ECO1_RTL      = $(addprefix $(ECO1_SRC)/rtl/,$(notdir $(RTL_FILES)))
ECO1_SETTINGS = eco/result_sequence/settings.tcl

.PHONY: eco1-synth eco1

# The synthesis of the patched copy runs the release's own rule in a
# make of its own, whose flow folder is this one.
ifneq ($(FLOW_DIR),$(ECO1_FLOW))

eco1-synth: $(ECO1_SRC)/applied.txt
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)"

eco1: $(ECO1_FLOW)/final.gds

# The ECO stage starts from the release's final database and chain
# order, which stay as the release flow wrote them.
$(ECO1_FLOW)/eco1.key: eco1-synth $(FLOW_DIR)/final.gds FORCE
	@$(KEY) $@ $(FLOW_DIR)/final.def $(FLOW_DIR)/scan_chains.txt $(ECO1_FLOW)/synth.v $(CONSTRAINTS) \
	    flow/functional_eco.tcl flow/scan.tcl scripts/cone_match.py $(BLOCK_FLOW)/eco.tcl $(ECO1_SETTINGS) $(FLOW_COMMON)

$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/eco1.key
	FLOW_DIR=$(ECO1_FLOW) ECO_START=$(FLOW_DIR)/final.odb ECO_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	ECO_NETLIST=$(ECO1_FLOW)/synth.v ECO_SETTINGS=$(ECO1_SETTINGS) \
	    $(LAYOUT) -log $(ECO1_FLOW)/eco1.log flow/functional_eco.tcl > /dev/null \
	    || (grep -E "^(eco1|\[ERROR)" $(ECO1_FLOW)/eco1.log; tail -5 $(ECO1_FLOW)/eco1.log; rm -f $@; exit 1)
	cp $(FLOW_DIR)/power_sources.txt $(ECO1_FLOW)/power_sources.txt
	@grep "^eco1:" $(ECO1_FLOW)/eco1.log
	@cat $(ECO1_FLOW)/reports/eco1/summary.txt

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO1_FLOW)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd map=$(PLATFORM_DIR)/sg13g2.map > $(ECO1_FLOW)/final_gds.log 2>&1 \
	    || (grep -v "No mapping" $(ECO1_FLOW)/final_gds.log | tail -5; rm -f $@; exit 1)
	@grep "^merge_gds" $(ECO1_FLOW)/final_gds.log

endif
