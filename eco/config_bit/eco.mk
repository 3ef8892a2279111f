# ==============================================================
#  eco.mk   Release 2.2, CONFIG bit and IDCODE version 2: sources
# ==============================================================

ECO2_DIR     = $(BUILD_DIR)/eco2
ECO2_SRC     = $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard eco/config_bit/*.patch))
ECO2_BASE    = rtl tb model tests design.json

.PHONY: eco2-sources eco2-model

# The patched copy of the release 2.1 sources. rtl/, tb/, model/ and
# tests/ stay as released, and the copy is made again whenever a
# patch or a released file changes.
eco2-sources: $(ECO2_SRC)/applied.txt

$(ECO2_SRC)/applied.txt: $(ECO2_PATCHES) $(shell find $(ECO2_BASE) -type f 2>/dev/null)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_BASE) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@# The case files of the copy are written afresh by its own model.
	cd $(ECO2_SRC) && python3 model/gen_cases.py
	@printf '%s\n' $(ECO2_PATCHES) > $@

# The patched model's self-test, run in the copy
eco2-model: eco2-sources
	cd $(ECO2_SRC) && python3 model/test_model.py

# ==============================================================
#  Synthesis of the patched copy
# ==============================================================

ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_RTL  = $(addprefix $(ECO2_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: eco2-synth

# The release's own rule in a make of its own, whose flow folder is
# the ECO's. Its netlist is the reference of the equivalence check.
ifneq ($(FLOW_DIR),$(ECO2_FLOW))

eco2-synth: $(ECO2_SRC)/applied.txt
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO2_FLOW) RTL_FILES="$(ECO2_RTL)"

endif

# ==============================================================
#  Layout
# ==============================================================

ECO2_TABLE       = eco/config_bit/connections.tcl
ECO2_DIGESTS     = runs/release21_gds_layers.txt
LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
# Data inputs of the registers that the change reloads
ECO2_PINS        = $(foreach entry,0 1 2 3,u_result.record[$(entry)][55]$$_DFFE_PP_/D) \
                   u_tap.dr[28]$$_DFFE_PN0P_/D u_tap.dr[29]$$_DFFE_PN0P_/D
ECO2_STAGE       = flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_final.tcl scripts/splice_nets.py \
                   scripts/eco_timing.tcl $(BLOCK_FLOW)/eco.tcl

.PHONY: eco2 eco2-gds-layers release21-digests

ifneq ($(FLOW_DIR),$(ECO2_FLOW))

eco2: $(ECO2_FLOW)/final.gds

# Release 2.1's GDS must equal the layout that the recorded digests
# describe, or the change would land on another layout.
$(ECO2_FLOW)/start.txt: $(FLOW_DIR)/final.gds $(ECO2_DIGESTS) scripts/gds_layers.py
	@mkdir -p $(ECO2_FLOW)
	@python3 scripts/gds_layers.py --gds $(FLOW_DIR)/final.gds --top $(DESIGN_TOP) --layers $(LAYER_PROPERTIES) \
	    --against $(ECO2_DIGESTS) --expect none > $@.log; status=$$?; tail -2 $@.log; \
	    [ $$status -eq 0 ] && mv $@.log $@

# The ECO stage starts from the release's final database, which stays
# as the release flow wrote it.
$(ECO2_FLOW)/eco2.key: $(ECO2_FLOW)/start.txt eco2-synth FORCE
	@$(KEY) $@ $(FLOW_DIR)/final.def $(ECO2_FLOW)/synth.v $(CONSTRAINTS) $(ECO2_TABLE) $(ECO2_STAGE) $(FLOW_COMMON)

$(ECO2_FLOW)/final.odb: $(ECO2_FLOW)/eco2.key
	@mkdir -p $(ECO2_FLOW)/reports/eco2
	FLOW_DIR=$(ECO2_FLOW) ECO_START=$(FLOW_DIR)/final.odb ECO_TABLE=$(ECO2_TABLE) \
	    $(LAYOUT) -log $(ECO2_FLOW)/eco2.log flow/metal_eco.tcl > /dev/null \
	    || (grep -E "^(eco2|\[ERROR)" $(ECO2_FLOW)/eco2.log; tail -5 $(ECO2_FLOW)/eco2.log; rm -f $@; exit 1)
	FLOW_DIR=$(ECO2_FLOW) ECO_TABLE=$(ECO2_TABLE) \
	    $(LAYOUT) -log $(ECO2_FLOW)/eco2_route.log flow/metal_eco_route.tcl > /dev/null \
	    || (grep -E "^(eco2|\[ERROR)" $(ECO2_FLOW)/eco2_route.log; tail -5 $(ECO2_FLOW)/eco2_route.log; rm -f $@; exit 1)
	python3 scripts/splice_nets.py --patched $(ECO2_FLOW)/eco2/patched.def --routed $(ECO2_FLOW)/eco2/routed.def \
	    --nets $(ECO2_FLOW)/eco2/changed_nets.txt --start $(FLOW_DIR)/final.def --out $(ECO2_FLOW)/eco2/spliced.def
	FLOW_DIR=$(ECO2_FLOW) $(LAYOUT) -log $(ECO2_FLOW)/eco2_final.log flow/metal_eco_final.tcl > /dev/null \
	    || (grep -E "^(eco2|\[ERROR)" $(ECO2_FLOW)/eco2_final.log; tail -5 $(ECO2_FLOW)/eco2_final.log; rm -f $@; exit 1)
	cp $(FLOW_DIR)/power_sources.txt $(ECO2_FLOW)/power_sources.txt
	cp $(FLOW_DIR)/scan_chains.txt $(ECO2_FLOW)/scan_chains.txt
	@for side in release eco2; do \
	    if [ $$side = release ]; then dir=$(FLOW_DIR); else dir=$(ECO2_FLOW); fi; \
	    CHECK_DEF=$$dir/final.def CHECK_SPEF=$$dir/final.spef TIMING_DIR=$(ECO2_FLOW)/reports/eco2/timing_$$side \
	        TIMING_PINS='$(ECO2_PINS)' \
	        FLOW_DIR=$(ECO2_FLOW) $(LAYOUT) -log $(ECO2_FLOW)/timing_$$side.log scripts/eco_timing.tcl > /dev/null \
	        || { grep -E "^(FAIL|\[ERROR)" $(ECO2_FLOW)/timing_$$side.log; rm -f $@; exit 1; }; \
	done
	@cat $(ECO2_FLOW)/reports/eco2/summary.txt
	@echo "release 2.1 and 2.2, worst slack by mode and corner:"
	@paste $(ECO2_FLOW)/reports/eco2/timing_release/slack.txt $(ECO2_FLOW)/reports/eco2/timing_eco2/slack.txt

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO2_FLOW)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd map=$(PLATFORM_DIR)/sg13g2.map > $(ECO2_FLOW)/final_gds.log 2>&1 \
	    || (grep -v "No mapping" $(ECO2_FLOW)/final_gds.log | tail -5; rm -f $@; exit 1)
	@grep "^merge_gds" $(ECO2_FLOW)/final_gds.log

endif

# The masks that the ECO changes: release 2.2's GDS against release
# 2.1's digests, where only layers of the metal stack may differ. The
# target builds nothing, so that a damaged GDS is compared as it is.
eco2-gds-layers:
	@mkdir -p $(ECO2_FLOW)/reports
	@python3 scripts/gds_layers.py --gds $(ECO2_FLOW)/final.gds --top $(DESIGN_TOP) --layers $(LAYER_PROPERTIES) \
	    --against $(ECO2_DIGESTS) --expect metal > $(ECO2_FLOW)/reports/gds_layers.txt; \
	    status=$$?; cat $(ECO2_FLOW)/reports/gds_layers.txt; exit $$status

# Digests of release 2.1's layers, kept in runs/
release21-digests: $(FLOW_DIR)/final.gds
	python3 scripts/gds_layers.py --gds $(FLOW_DIR)/final.gds --top $(DESIGN_TOP) --layers $(LAYER_PROPERTIES) \
	    --write $(ECO2_DIGESTS) --source "build/flow/final.gds of run 39 (release 2.1, commit 5f2fabb); rebuild with make release21-digests"

# ==============================================================
#  Drop at the sustained input rate
# ==============================================================

# Sign-off's configuration with the memories at the sustained rate's
# 0.39 mW an instance in place of the workload window's 0.31 mW
# (Gapan-DLU Design Plan, section 9.7). The copy is written here and
# never committed.
SUSTAINED_DIR    = $(BUILD_DIR)/ir_sustained
SUSTAINED_MACROS = 0.39

.PHONY: ir-sustained

ir-sustained:
	@mkdir -p $(SUSTAINED_DIR)
	@sed -e 's/^\(macro_mw\.[A-Za-z0-9_]* *= *\)0\.31$$/\1$(SUSTAINED_MACROS)/' signoff/dlu_eco2.toml \
	    > $(SUSTAINED_DIR)/dlu_eco2_sustained.toml
	@grep -q "= $(SUSTAINED_MACROS)$$" $(SUSTAINED_DIR)/dlu_eco2_sustained.toml \
	    || { echo "FAIL ir-sustained: no macro_mw line of 0.31 in signoff/dlu_eco2.toml"; exit 1; }
	$(SIGNOFF) run $(SUSTAINED_DIR)/dlu_eco2_sustained.toml --only power,ir --out $(SUSTAINED_DIR)/run

# ==============================================================
#  Checks and views
# ==============================================================

# The project's checks on the ECO layout, which the eco2 target of
# eco/config_bit/eco.mk writes into ECO2_FLOW. Each check runs in a
# make of its own with the ECO's folders, sources and configuration,
# and waits for no stage of the release flow. Hold repair counts the
# release's repair logs, since the ECO adds no cell.
ECO2_HANDOFF      = $(ECO2_DIR)/handoff
ECO2_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/dlu_eco2

ECO2_OVERRIDES = FLOW_DIR=$(ECO2_FLOW) NETLIST=$(ECO2_FLOW)/final.v ROUTED_DEF=$(ECO2_FLOW)/final.def \
                 ROUTED_SPEF=$(ECO2_FLOW)/final.spef HANDOFF_DIR=$(ECO2_HANDOFF) SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) \
                 SIGNOFF_CONFIG=signoff/dlu_eco2.toml SOURCE_ROOT=$(ECO2_SRC)/ DESIGN_JSON=eco/config_bit/design.json \
                 NETCHECK_DIR=$(ECO2_DIR)/netcheck RESET_DIR=$(ECO2_DIR)/reset_check \
                 VIEWS_CHECK_DIR=$(ECO2_DIR)/check_views AREA_NETLIST=$(FLOW_DIR)/synth.v \
                 AREA_DIR=$(ECO2_FLOW)/reports/area HOLD_REPAIR_LOGS="$(HOLD_REPAIR_LOGS)" \
                 SPARE_TABLE=$(ECO2_HANDOFF)/spare_cells.rst ROUTED_STAGE= HANDOFF_LAYOUT=

ECO2_TARGETS = $(addprefix eco2-,$(SIGNOFF_CHECKS) spare-table)

# Checks of the ECO alone, after the release's list in make signoff
ECO2_CHECKS  = compare-abstract compare-scan-view gds-layers spare-table

.PHONY: $(ECO2_TARGETS) eco2-handoff eco2-compare-abstract eco2-compare-scan-view eco2-picture

$(ECO2_TARGETS): eco2-%: eco2-sources
	@$(MAKE) --no-print-directory $* $(ECO2_OVERRIDES)

eco2-handoff: eco2-sources $(ECO2_FLOW)/final.gds
	@$(MAKE) --no-print-directory handoff-views $(ECO2_OVERRIDES)

eco2-check-routed eco2-hold-area eco2-clock-report: $(ECO2_FLOW)/final.gds

# The ECO's abstract against the release's. The target builds nothing,
# so that a damaged abstract is compared as it is.
eco2-compare-abstract:
	@python3 scripts/compare_abstract.py --reference $(HANDOFF_DIR)/lef/$(DESIGN_TOP).lef \
	    --abstract $(ECO2_HANDOFF)/lef/$(DESIGN_TOP).lef --top $(DESIGN_TOP)

# The ECO's chain view against the release's, line for line below the
# header, which names the files it was written from
SCAN_VIEW = test/$(DESIGN_TOP)_scan_chains.txt

eco2-compare-scan-view:
	@for file in $(HANDOFF_DIR)/$(SCAN_VIEW) $(ECO2_HANDOFF)/$(SCAN_VIEW); do \
	    test -s $$file || { echo "FAIL compare-scan-view: $$file missing"; exit 1; }; \
	done
	@grep -v '^#' $(HANDOFF_DIR)/$(SCAN_VIEW) > $(ECO2_DIR)/scan_view_release.txt
	@grep -v '^#' $(ECO2_HANDOFF)/$(SCAN_VIEW) > $(ECO2_DIR)/scan_view_eco2.txt
	@if cmp -s $(ECO2_DIR)/scan_view_release.txt $(ECO2_DIR)/scan_view_eco2.txt; then \
	    echo "PASS compare-scan-view: $$(wc -l < $(ECO2_DIR)/scan_view_eco2.txt) lines equal to release 2.1's"; \
	else \
	    echo "FAIL compare-scan-view: $$(diff $(ECO2_DIR)/scan_view_release.txt $(ECO2_DIR)/scan_view_eco2.txt \
	        | grep -c '^[<>]') lines differ from release 2.1's"; exit 1; \
	fi

# --------------------------------------------------------------
#  Layout picture
# --------------------------------------------------------------

# Release 2.2, with the spare groups that the ECO used in red
eco2-picture: runs/eco2_layout.png

runs/eco2_layout.png: $(ECO2_FLOW)/final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$(ECO2_FLOW)/final.gds -rd def=$(ECO2_FLOW)/final.def \
	    -rd used=$(ECO2_FLOW)/reports/eco2/spares.txt -rd png=$@

# --------------------------------------------------------------
#  Continuous integration
# --------------------------------------------------------------

# The front end of release 2.2: the patched model's self-test, and
# sign-off's lock, design, bench, coverage and mutants on the copy
.PHONY: ci-eco2

CI_STEPS += ci-eco2

ci-eco2: eco2-model
	$(SIGNOFF) run signoff/dlu_eco2.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD_DIR)/signoff_eco2_ci
