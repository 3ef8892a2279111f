# ==============================================================
#  eco.mk   Release 3.1, the TAP's update edges, its clear in
#           Test-Logic-Reset and IDCODE version 3: a metal-only
#           ECO on release 3.0
# ==============================================================

ECO3_DIR     = $(BUILD_DIR)/eco3
ECO3_SRC     = $(ECO3_DIR)/src
ECO3_PATCHES = $(sort $(wildcard eco/tap_update/*.patch))
ECO3_BASE    = rtl tb model tests design.json

.PHONY: eco3-sources eco3-model

# The patched copy of the release 3.0 sources. rtl/, tb/, model/ and
# tests/ stay as released, and the copy is made again whenever a
# patch or a released file changes.
eco3-sources: $(ECO3_SRC)/applied.txt

$(ECO3_SRC)/applied.txt: $(ECO3_PATCHES) $(shell find $(ECO3_BASE) -type f 2>/dev/null)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO3_BASE) $(ECO3_SRC)/
	@for patch in $(ECO3_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO3_PATCHES) > $@

# The model's self-test, run in the copy. Release 3.1 changes no
# result, so the model is release 3.0's.
eco3-model: eco3-sources
	cd $(ECO3_SRC) && python3 model/test_model.py

# ==============================================================
#  Synthesis of the patched copy
# ==============================================================

ECO3_FLOW = $(ECO3_DIR)/flow
ECO3_RTL  = $(addprefix $(ECO3_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: eco3-synth

# The release's own rule in a make of its own, whose flow folder is
# the ECO's. Its netlist is the reference of the equivalence check.
ifneq ($(FLOW_DIR),$(ECO3_FLOW))

eco3-synth: $(ECO3_SRC)/applied.txt
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO3_FLOW) RTL_FILES="$(ECO3_RTL)"

endif

# ==============================================================
#  Layout
# ==============================================================

ECO3_TABLE       = eco/tap_update/connections.tcl
ECO3_DIGESTS     = runs/release30_gds_layers.txt
ECO3_DEF_DIGEST  = runs/release30_def.sha256
LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
# Data and clock pins of the registers that the change reloads or
# moves onto the falling-edge clock
ECO3_PINS        = $(foreach reg,u_tap.ir[0]$$_DFFE_PN1P_ u_tap.ir[1]$$_DFFE_PN0P_ u_tap.ir[2]$$_DFFE_PN0P_ \
                       u_tap.ir[3]$$_DFFE_PN0P_ u_tap.request$$_DFFE_PN0P_ u_tap.dr[28]$$_DFFE_PN0P_,$(reg)/D)
ECO3_CLOCK_PINS  = $(foreach reg,u_tap.ir[0]$$_DFFE_PN1P_ u_tap.ir[1]$$_DFFE_PN0P_ u_tap.ir[2]$$_DFFE_PN0P_ \
                       u_tap.ir[3]$$_DFFE_PN0P_ u_tap.request$$_DFFE_PN0P_,$(reg)/SCD $(reg)/SCE $(reg)/RESET_B) \
                   u_tap.tdo$$_DFF_PN0_/RESET_B
ECO3_REGISTERS   = u_tap.ir[0]$$_DFFE_PN1P_ u_tap.ir[1]$$_DFFE_PN0P_ u_tap.ir[2]$$_DFFE_PN0P_ u_tap.ir[3]$$_DFFE_PN0P_ \
                   u_tap.request$$_DFFE_PN0P_
ECO3_DETAIL      = u_tap.request$$_DFFE_PN0P_/SCD u_tap.ir[0]$$_DFFE_PN1P_/D
ECO3_STAGE       = flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_final.tcl scripts/splice_nets.py \
                   scripts/cut_branches.py scripts/eco_timing.tcl $(BLOCK_FLOW)/eco.tcl

.PHONY: eco3 eco3-gds-layers release30-digests release30-views eco3-estimate

ifneq ($(FLOW_DIR),$(ECO3_FLOW))

eco3: $(ECO3_FLOW)/final.gds

# Release 3.0's GDS and routed DEF must equal the layout that the
# recorded digests describe, or the change would land on another
# layout.
$(ECO3_FLOW)/start.txt: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def $(ECO3_DIGESTS) $(ECO3_DEF_DIGEST) scripts/gds_layers.py
	@mkdir -p $(ECO3_FLOW)
	@python3 scripts/gds_layers.py --gds $(FLOW_DIR)/final.gds --top $(DESIGN_TOP) --layers $(LAYER_PROPERTIES) \
	    --against $(ECO3_DIGESTS) --expect none > $@.log; status=$$?; tail -2 $@.log; \
	    [ $$status -eq 0 ] || exit 1
	@cd $(FLOW_DIR) && sha256sum --quiet -c $(CURDIR)/$(ECO3_DEF_DIGEST) \
	    && echo "PASS start: final.def equal to $(ECO3_DEF_DIGEST)" >> $(CURDIR)/$@.log \
	    || { echo "FAIL start: $(FLOW_DIR)/final.def differs from $(ECO3_DEF_DIGEST)"; exit 1; }
	@tail -1 $@.log
	@mv $@.log $@

# The ECO stage starts from the release's final database, which stays
# as the release flow wrote it.
$(ECO3_FLOW)/eco3.key: $(ECO3_FLOW)/start.txt eco3-synth FORCE
	@$(KEY) $@ $(FLOW_DIR)/final.def $(ECO3_FLOW)/synth.v $(CONSTRAINTS) $(ECO3_TABLE) $(ECO3_STAGE) $(FLOW_COMMON)

$(ECO3_FLOW)/final.odb: $(ECO3_FLOW)/eco3.key
	@mkdir -p $(ECO3_FLOW)/reports/eco3
	FLOW_DIR=$(ECO3_FLOW) ECO_START=$(FLOW_DIR)/final.odb ECO_TABLE=$(ECO3_TABLE) \
	    $(LAYOUT) -log $(ECO3_FLOW)/eco3.log flow/metal_eco.tcl > /dev/null \
	    || (grep -E "^(eco3|\[ERROR)" $(ECO3_FLOW)/eco3.log; tail -5 $(ECO3_FLOW)/eco3.log; rm -f $@; exit 1)
	python3 scripts/cut_branches.py --def $(ECO3_FLOW)/eco3/patched.def --start $(FLOW_DIR)/final.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --nets $(ECO3_FLOW)/eco3/cut_nets.txt \
	    --out $(ECO3_FLOW)/eco3/cut.def --report $(ECO3_FLOW)/reports/eco3/cut_branches.txt \
	    --reroute $(ECO3_FLOW)/eco3/reroute_nets.txt
	cat $(ECO3_FLOW)/eco3/changed_nets.txt $(ECO3_FLOW)/eco3/reroute_nets.txt > $(ECO3_FLOW)/eco3/routed_nets.txt
	FLOW_DIR=$(ECO3_FLOW) ECO_TABLE=$(ECO3_TABLE) \
	    $(LAYOUT) -log $(ECO3_FLOW)/eco3_route.log flow/metal_eco_route.tcl > /dev/null \
	    || (grep -E "^(eco3|\[ERROR)" $(ECO3_FLOW)/eco3_route.log; tail -5 $(ECO3_FLOW)/eco3_route.log; rm -f $@; exit 1)
	python3 scripts/splice_nets.py --patched $(ECO3_FLOW)/eco3/cut.def --routed $(ECO3_FLOW)/eco3/routed.def \
	    --nets $(ECO3_FLOW)/eco3/routed_nets.txt --start $(FLOW_DIR)/final.def --out $(ECO3_FLOW)/eco3/spliced.def
	FLOW_DIR=$(ECO3_FLOW) $(LAYOUT) -log $(ECO3_FLOW)/eco3_final.log flow/metal_eco_final.tcl > /dev/null \
	    || (grep -E "^(eco3|\[ERROR)" $(ECO3_FLOW)/eco3_final.log; tail -5 $(ECO3_FLOW)/eco3_final.log; rm -f $@; exit 1)
	cp $(FLOW_DIR)/power_sources.txt $(ECO3_FLOW)/power_sources.txt
	cp $(FLOW_DIR)/scan_chains.txt $(ECO3_FLOW)/scan_chains.txt
	@for side in release eco3; do \
	    if [ $$side = release ]; then dir=$(FLOW_DIR); else dir=$(ECO3_FLOW); fi; \
	    CHECK_DEF=$$dir/final.def CHECK_SPEF=$$dir/final.spef TIMING_DIR=$(ECO3_FLOW)/reports/eco3/timing_$$side \
	        TIMING_PINS='$(ECO3_PINS)' \
	        FLOW_DIR=$(ECO3_FLOW) $(LAYOUT) -log $(ECO3_FLOW)/timing_$$side.log scripts/eco_timing.tcl > /dev/null \
	        || { grep -E "^(FAIL|\[ERROR)" $(ECO3_FLOW)/timing_$$side.log; rm -f $@; exit 1; }; \
	done
	@cat $(ECO3_FLOW)/reports/eco3/summary.txt
	@echo "release 3.0 and 3.1, worst slack by mode and corner:"
	@paste $(ECO3_FLOW)/reports/eco3/timing_release/slack.txt $(ECO3_FLOW)/reports/eco3/timing_eco3/slack.txt

$(ECO3_FLOW)/final.gds: $(ECO3_FLOW)/final.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO3_FLOW)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd map=$(PLATFORM_DIR)/sg13g2.map > $(ECO3_FLOW)/final_gds.log 2>&1 \
	    || (grep -v "No mapping" $(ECO3_FLOW)/final_gds.log | tail -5; rm -f $@; exit 1)
	@grep "^merge_gds" $(ECO3_FLOW)/final_gds.log

endif

# The spare cells and wire that the connection table asks for, and the
# new clock's timing, estimated on release 3.0's routed layout before
# any ECO run (Gapan-DLU Design Plan, section 11). The target builds no
# stage.
ECO3_ESTIMATE_DIR = $(ECO3_DIR)/estimate

eco3-estimate:
	@mkdir -p $(ECO3_ESTIMATE_DIR)
	python3 scripts/eco_estimate.py --table $(ECO3_TABLE) --def $(FLOW_DIR)/final.def --lef $(CELL_LEF) \
	    --spef $(FLOW_DIR)/final.spef --spef-out $(ECO3_ESTIMATE_DIR)/estimated.spef \
	    --connect $(ECO3_ESTIMATE_DIR)/connect.tcl --cut $(ECO3_ESTIMATE_DIR)/cut_pins.txt > $(ECO3_ESTIMATE_DIR)/estimate.txt
	@cat $(ECO3_ESTIMATE_DIR)/estimate.txt
	@cut -d ' ' -f 1 $(ECO3_ESTIMATE_DIR)/cut_pins.txt | sort -u > $(ECO3_ESTIMATE_DIR)/cut_nets.txt
	python3 scripts/cut_branches.py --def $(FLOW_DIR)/final.def --start $(FLOW_DIR)/final.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --nets $(ECO3_ESTIMATE_DIR)/cut_nets.txt \
	    --gone $(ECO3_ESTIMATE_DIR)/cut_pins.txt --out $(ECO3_ESTIMATE_DIR)/cut.def --report $(ECO3_ESTIMATE_DIR)/cut.txt \
	    --reroute $(ECO3_ESTIMATE_DIR)/reroute_nets.txt
	@for side in release estimate; do \
	    if [ $$side = release ]; then spef=$(FLOW_DIR)/final.spef; connect=; \
	    else spef=$(ECO3_ESTIMATE_DIR)/estimated.spef; connect=$(ECO3_ESTIMATE_DIR)/connect.tcl; fi; \
	    CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SPEF=$$spef TIMING_DIR=$(ECO3_ESTIMATE_DIR)/timing_$$side \
	        TIMING_PINS='$(ECO3_PINS) $(ECO3_CLOCK_PINS)' ECO_CONNECT=$$connect \
	        TIMING_DETAIL='$(ECO3_DETAIL)' TIMING_FROM='$(ECO3_REGISTERS)' \
	        FLOW_DIR=$(ECO3_FLOW) $(LAYOUT) -log $(ECO3_ESTIMATE_DIR)/timing_$$side.log scripts/eco_timing.tcl > /dev/null \
	        || { grep -E "^(FAIL|\[ERROR)" $(ECO3_ESTIMATE_DIR)/timing_$$side.log; exit 1; }; \
	done
	@echo "release 3.0 and the estimate of release 3.1, worst slack by mode and corner:"
	@paste $(ECO3_ESTIMATE_DIR)/timing_release/slack.txt $(ECO3_ESTIMATE_DIR)/timing_estimate/slack.txt
	@paste -d '\n' $(ECO3_ESTIMATE_DIR)/timing_release/pins.txt $(ECO3_ESTIMATE_DIR)/timing_estimate/pins.txt
	@paste -d '\n' $(ECO3_ESTIMATE_DIR)/timing_release/from.txt $(ECO3_ESTIMATE_DIR)/timing_estimate/from.txt

# The masks that the ECO changes: release 3.1's GDS against release
# 3.0's digests, where only the planned layers may differ. The target
# builds nothing, so that a damaged GDS is compared as it is.
ECO3_MASKS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

eco3-gds-layers:
	@mkdir -p $(ECO3_FLOW)/reports
	@python3 scripts/gds_layers.py --gds $(ECO3_FLOW)/final.gds --top $(DESIGN_TOP) --layers $(LAYER_PROPERTIES) \
	    --against $(ECO3_DIGESTS) --expect metal --planned $(ECO3_MASKS) > $(ECO3_FLOW)/reports/gds_layers.txt; \
	    status=$$?; cat $(ECO3_FLOW)/reports/gds_layers.txt; exit $$status

# Digests of release 3.0's layers and its routed DEF, kept in runs/
ECO3_DIGEST_SOURCE ?= build/flow/final.gds of a rebuild of release 3.0 (commit c2c27a4)

release30-digests: $(FLOW_DIR)/final.gds
	python3 scripts/gds_layers.py --gds $(FLOW_DIR)/final.gds --top $(DESIGN_TOP) --layers $(LAYER_PROPERTIES) \
	    --write $(ECO3_DIGESTS) --source "$(ECO3_DIGEST_SOURCE); rebuild with make release30-digests"
	cd $(FLOW_DIR) && sha256sum final.def > $(CURDIR)/$(ECO3_DEF_DIGEST)
	@cat $(ECO3_DEF_DIGEST)

# Release 3.0's undated hand-off views against the digests of the
# integration notes, section 17. The GDS and SPEF carry dates. The
# target builds nothing.
release30-views:
	@python3 scripts/check_digests.py --doc doc/integration.rst --heading "17 Release 3.0 (150 MHz grade)" \
	    --dir $(HANDOFF_DIR) --skip 'gds/.*' 'spef/.*'

# Digests of release 3.1's layers and its routed DEF, kept in runs/.
# The closing build of a later release on the unchanged layout must
# give both again.
RELEASE31_DIGESTS    = runs/release31_gds_layers.txt
RELEASE31_DEF_DIGEST = runs/release31_def.sha256
# The SPEF files' digests leave out their *DATE line
RELEASE31_SPEF_DIGESTS = runs/release31_spef.sha256
RELEASE31_SOURCE    ?= build/eco3/flow/final.gds of a rebuild of release 3.1

.PHONY: release31-digests eco3-release31-views eco3-release31-layout

release31-digests: $(ECO3_FLOW)/final.gds
	python3 scripts/gds_layers.py --gds $(ECO3_FLOW)/final.gds --top $(DESIGN_TOP) --layers $(LAYER_PROPERTIES) \
	    --write $(RELEASE31_DIGESTS) --source "$(RELEASE31_SOURCE); rebuild with make release31-digests"
	cd $(ECO3_FLOW) && sha256sum final.def > $(CURDIR)/$(RELEASE31_DEF_DIGEST)
	@cat $(RELEASE31_DEF_DIGEST)
	@for file in $(ECO3_HANDOFF)/spef/*.spef; do \
	    echo "$$(grep -v '^\*DATE' $$file | sha256sum | cut -d ' ' -f 1)  spef/$$(basename $$file)"; \
	done > $(RELEASE31_SPEF_DIGESTS)
	@cat $(RELEASE31_SPEF_DIGESTS)

# Release 3.1's undated hand-off views against the digests of the
# integration notes, section 18. The target builds nothing.
eco3-release31-views:
	@python3 scripts/check_digests.py --doc doc/integration.rst --heading "18 Release 3.1 (metal revision of 3.0)" \
	    --dir $(ECO3_HANDOFF) --skip 'gds/.*' 'spef/.*'
	@test -s $(RELEASE31_SPEF_DIGESTS) || { echo "FAIL release31-views: $(RELEASE31_SPEF_DIGESTS) missing"; exit 1; }
	@failed=0; while read digest name; do \
	    file=$(ECO3_HANDOFF)/$$name; \
	    if [ ! -s $$file ]; then echo "FAIL release31-views: $$file missing"; failed=1; \
	    elif [ "$$(grep -v '^\*DATE' $$file | sha256sum | cut -d ' ' -f 1)" != "$$digest" ]; then \
	        echo "FAIL release31-views: $$name differs below its date line"; failed=1; \
	    else echo "PASS release31-views: $$name equal below its date line"; fi; \
	done < $(RELEASE31_SPEF_DIGESTS); [ $$failed -eq 0 ]

# The ECO's GDS, layer by layer, and its routed DEF against release
# 3.1's digests. The target builds nothing.
eco3-release31-layout:
	@python3 scripts/gds_layers.py --gds $(ECO3_FLOW)/final.gds --top $(DESIGN_TOP) --layers $(LAYER_PROPERTIES) \
	    --against $(RELEASE31_DIGESTS) --expect none > $(ECO3_DIR)/release31_layers.txt; \
	    status=$$?; tail -2 $(ECO3_DIR)/release31_layers.txt; [ $$status -eq 0 ] || exit 1
	@cd $(ECO3_FLOW) && sha256sum --quiet -c $(CURDIR)/$(RELEASE31_DEF_DIGEST) \
	    && echo "PASS release31-layout: final.def equal to $(RELEASE31_DEF_DIGEST)" \
	    || { echo "FAIL release31-layout: $(ECO3_FLOW)/final.def differs from $(RELEASE31_DEF_DIGEST)"; exit 1; }

# ==============================================================
#  Checks and views
# ==============================================================

# The project's checks on the ECO layout, which the eco3 target
# writes into ECO3_FLOW. Each check runs in a make of its own with the
# ECO's folders, sources and configuration, and waits for no stage of
# the release flow. Hold repair counts the release's repair logs,
# since the ECO adds no cell.
ECO3_HANDOFF      = $(ECO3_DIR)/handoff
ECO3_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/dlu_eco3

ECO3_OVERRIDES = FLOW_DIR=$(ECO3_FLOW) NETLIST=$(ECO3_FLOW)/final.v ROUTED_DEF=$(ECO3_FLOW)/final.def \
                 ROUTED_SPEF=$(ECO3_FLOW)/final.spef HANDOFF_DIR=$(ECO3_HANDOFF) SIGNOFF_DIR=$(ECO3_SIGNOFF_DIR) \
                 SIGNOFF_CONFIG=signoff/dlu_eco3.toml SOURCE_ROOT=$(ECO3_SRC)/ DESIGN_JSON=eco/tap_update/design.json \
                 NETCHECK_DIR=$(ECO3_DIR)/netcheck RESET_DIR=$(ECO3_DIR)/reset_check TAP_DIR=$(ECO3_DIR)/tap_check \
                 TAP_CHECKS=$(ECO3_TAP_CHECKS) VIEWS_CHECK_DIR=$(ECO3_DIR)/check_views AREA_NETLIST=$(FLOW_DIR)/synth.v \
                 AREA_DIR=$(ECO3_FLOW)/reports/area HOLD_REPAIR_LOGS="$(HOLD_REPAIR_LOGS)" \
                 SPARE_TABLE=$(ECO3_HANDOFF)/spare_cells.rst \
                 ROUTED_STAGE= HANDOFF_LAYOUT=

# Checks of release 3.1's TAP check in each mode. The netlist mode
# reads the ports alone.
ECO3_TAP_CHECKS         ?= 138
ECO3_TAP_NETLIST_CHECKS ?= 44

ECO3_TARGETS = $(addprefix eco3-,$(SIGNOFF_CHECKS) spare-table tap-check tap-check-netlist capture-mask)

# Checks of the ECO alone, after the release's list in make signoff
ECO3_CHECKS  = tap-check tap-check-netlist compare-abstract compare-scan-view gds-layers release31-views release31-layout \
               capture-mask pattern-sim

.PHONY: $(ECO3_TARGETS) eco3-handoff eco3-compare-abstract eco3-compare-scan-view eco3-picture

$(ECO3_TARGETS): eco3-%: eco3-sources
	@$(MAKE) --no-print-directory $* $(ECO3_OVERRIDES)

# Release 3.2 adds the SDF views and the capture mask to release 3.1's
# views
eco3-handoff: eco3-sources $(ECO3_FLOW)/final.gds
	@$(MAKE) --no-print-directory handoff-views $(ECO3_OVERRIDES)
	@$(MAKE) --no-print-directory sdf-views capture-mask $(ECO3_OVERRIDES)

eco3-check-routed eco3-hold-area eco3-clock-report: $(ECO3_FLOW)/final.gds

# The ECO's abstract against the release's. The target builds nothing,
# so that a damaged abstract is compared as it is.
eco3-compare-abstract:
	@python3 scripts/compare_abstract.py --reference $(HANDOFF_DIR)/lef/$(DESIGN_TOP).lef \
	    --abstract $(ECO3_HANDOFF)/lef/$(DESIGN_TOP).lef --top $(DESIGN_TOP)

# The ECO's chain view against the release's, line for line below the
# header, which names the files it was written from
SCAN_VIEW = test/$(DESIGN_TOP)_scan_chains.txt

eco3-compare-scan-view:
	@for file in $(HANDOFF_DIR)/$(SCAN_VIEW) $(ECO3_HANDOFF)/$(SCAN_VIEW); do \
	    test -s $$file || { echo "FAIL compare-scan-view: $$file missing"; exit 1; }; \
	done
	@grep -v '^#' $(HANDOFF_DIR)/$(SCAN_VIEW) > $(ECO3_DIR)/scan_view_release.txt
	@grep -v '^#' $(ECO3_HANDOFF)/$(SCAN_VIEW) > $(ECO3_DIR)/scan_view_eco3.txt
	@if cmp -s $(ECO3_DIR)/scan_view_release.txt $(ECO3_DIR)/scan_view_eco3.txt; then \
	    echo "PASS compare-scan-view: $$(wc -l < $(ECO3_DIR)/scan_view_eco3.txt) lines equal to release 3.0's"; \
	else \
	    echo "FAIL compare-scan-view: $$(diff $(ECO3_DIR)/scan_view_release.txt $(ECO3_DIR)/scan_view_eco3.txt \
	        | grep -c '^[<>]') lines differ from release 3.0's"; exit 1; \
	fi

# --------------------------------------------------------------
#  TAP check on a netlist
# --------------------------------------------------------------

# The patched TAP check with NETLIST defined, on a netlist with the
# kit's cell and memory models. The synthesized netlist of the copy is
# checked with NETLIST=$(ECO3_FLOW)/synth.v SOURCE_ROOT=$(ECO3_SRC)/.
TAP_NETLIST_CHECKS ?= $(ECO3_TAP_NETLIST_CHECKS)

.PHONY: tap-check-netlist

tap-check-netlist:
	@mkdir -p $(TAP_DIR)
	@test -f $(NETLIST) || { echo "tap-check-netlist: missing $(NETLIST)"; exit 1; }
	@printf '%s\n' -DFUNCTIONAL -DNETLIST $(NETLIST) $(SOURCE_ROOT)tests/tap/dlu_tap_timing_tb.sv \
	    $(CELL_MODELS) $(SRAM_MODELS) > $(TAP_DIR)/netlist.f
	$(TAP_CHECK_NETLIST) > $(TAP_DIR)/netlist.log 2>&1; status=$$?; grep -E "^(FAIL|INFO)" $(TAP_DIR)/netlist.log; \
	    tail -1 $(TAP_DIR)/netlist.log; \
	    [ $$status -eq 0 ] && tail -1 $(TAP_DIR)/netlist.log | grep -q "^TAP CHECK PASS: $(TAP_NETLIST_CHECKS) checks$$"

# --------------------------------------------------------------
#  Layout picture
# --------------------------------------------------------------

# Release 3.1, with the spare groups that the ECO used in red
eco3-picture: runs/eco3_layout.png

runs/eco3_layout.png: $(ECO3_FLOW)/final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$(ECO3_FLOW)/final.gds -rd def=$(ECO3_FLOW)/final.def \
	    -rd used=$(ECO3_FLOW)/reports/eco3/spares.txt -rd png=$@

# --------------------------------------------------------------
#  Continuous integration
# --------------------------------------------------------------

# The front end of release 3.1: the model's self-test in the copy,
# sign-off's lock, design, bench, coverage and mutants on the patched
# copy, and the patched TAP check
.PHONY: ci-eco3

CI_STEPS += ci-eco3 eco3-tap-check

ci-eco3: eco3-model
	$(SIGNOFF) run signoff/dlu_eco3.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD_DIR)/signoff_eco3_ci

# --------------------------------------------------------------
#  trst_n removal at tdo by the order of the modes
# --------------------------------------------------------------

# The ECO stage's session of four modes against one mode alone, on the
# ECO layout. The order is the stage's, then each mode of the pair
# func and mbist by itself.
REMOVAL_ORDERS = "func shift capture mbist" "func" "mbist" "mbist shift capture func"

.PHONY: eco3-removal-by-mode

eco3-removal-by-mode:
	@mkdir -p $(ECO3_DIR)/removal_by_mode
	@for order in $(REMOVAL_ORDERS); do \
	    name=$$(echo $$order | tr ' ' _); \
	    CHECK_DEF=$(ECO3_FLOW)/final.def CHECK_SPEF=$(ECO3_FLOW)/final.spef REMOVAL_MODES="$$order" \
	        REMOVAL_DIR=$(ECO3_DIR)/removal_by_mode FLOW_DIR=$(ECO3_FLOW) \
	        $(LAYOUT) -log $(ECO3_DIR)/removal_by_mode/$$name.log scripts/removal_by_mode.tcl > /dev/null \
	        || { grep -E "^(FAIL|\[ERROR)" $(ECO3_DIR)/removal_by_mode/$$name.log; exit 1; }; \
	    grep "^removal-by-mode:" $(ECO3_DIR)/removal_by_mode/$$name.log; \
	done
