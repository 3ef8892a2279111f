# ==============================================================
#  Makefile   DLU synthesis and layout flow
# ==============================================================

FLOW_DIR    ?= build/flow
DESIGN_TOP  ?= dlu
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
RTL_HEADERS ?= $(sort $(wildcard rtl/*.svh))
LANES       ?= 2
THREADS     ?= 8
SDC_FILE    ?= constraints/flow.sdc
CORE_WIDTH  ?=
CORE_HEIGHT ?=

KIT_DIR       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF      = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF      = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF      = $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CELL_LIB_SLOW = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW = $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

include tools/tools.mk

TOP_PARAMETERS = $(if $(LANES),LANES=$(LANES))
SYNTH_DIR      = $(FLOW_DIR)/synth

export FLOW_DIR DESIGN_TOP RTL_FILES THREADS SDC_FILE CORE_WIDTH CORE_HEIGHT TOP_PARAMETERS SYNTH_DIR
export TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW SRAM_LIB_SLOW DONT_USE_CELLS

KEY         = scripts/update_key
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON = flow/settings.tcl flow/common.tcl tools/tools.mk Makefile

.PHONY: all synth floorplan pdn place ci-flow check-floorplan check-design equivalence early clean FORCE

all: place

# --------------------------------------------------------------
#  Stages
# --------------------------------------------------------------

synth:     $(SYNTH_DIR)/dlu.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb

$(FLOW_DIR)/synth.key: FORCE
	@$(KEY) $@ $(RTL_FILES) $(RTL_HEADERS) $(CONSTRAINTS) tools/synth.tcl $(FLOW_COMMON) -- $(TOP_PARAMETERS) $(DESIGN_TOP)

$(SYNTH_DIR)/dlu.v: $(FLOW_DIR)/synth.key
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-046" $(SYNTH_DIR)/synth.log || true

$(FLOW_DIR)/floorplan.key: $(SYNTH_DIR)/dlu.v FORCE
	@$(KEY) $@ $(SYNTH_DIR)/dlu.v $(SDC_FILE) $(CONSTRAINTS) flow/floorplan.tcl flow/dlu/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) -- $(CORE_WIDTH) $(CORE_HEIGHT)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key
	$(LAYOUT) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW_DIR)/pdn.key: $(FLOW_DIR)/floorplan.odb FORCE
	@$(KEY) $@ $(FLOW_DIR)/floorplan.def flow/pdn.tcl $(FLOW_COMMON)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.key
	$(LAYOUT) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl > /dev/null

$(FLOW_DIR)/place.key: $(FLOW_DIR)/pdn.odb FORCE
	@$(KEY) $@ $(FLOW_DIR)/pdn.def $(SDC_FILE) $(CONSTRAINTS) flow/place.tcl flow/scan.tcl $(FLOW_COMMON)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.key
	$(LAYOUT) -log $(FLOW_DIR)/place.log flow/place.tcl > /dev/null
	@cat $(FLOW_DIR)/reports/place/summary.txt

# --------------------------------------------------------------
#  Checks
# --------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/place.odb
	$(LAYOUT) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	    || (grep -E "^(FAIL|PASS|ERROR)" $(FLOW_DIR)/check_floorplan.log; exit 1)
	@grep -E "^(FAIL|PASS|note)" $(FLOW_DIR)/check_floorplan.log

# Timer warnings about objects that match nothing fail the check.
UNMATCHED = $(UNMATCHED_MESSAGES)
MODES = func shift capture mbist

check-design: $(FLOW_DIR)/place.odb
	@for mode in $(MODES); do \
	    log=$(FLOW_DIR)/check_design_$$mode.log; \
	    SDC_FILE=constraints/$$mode.sdc $(LAYOUT) -log $$log scripts/check_design.tcl > /dev/null; \
	    status=$$?; \
	    grep -E "^(FAIL|PASS)" $$log | sed "s/^/$$mode: /"; \
	    if grep -E "$(UNMATCHED)" $$log; then status=1; fi; \
	    [ $$status -eq 0 ] || exit 1; \
	done

ci-flow: check-design check-floorplan

early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run signoff/dlu.toml --early $(FLOW_DIR)/place.def

clean:
	rm -rf $(FLOW_DIR)

FORCE:
