# ==============================================================
#  patterns.mk   SDF views and the timed scan-pattern simulation
# ==============================================================

# --------------------------------------------------------------
#  SDF views
# --------------------------------------------------------------

SDF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
SDF_DIR     = $(HANDOFF_DIR)/sdf

.PHONY: sdf-views

# One session a corner, from the hand-off parasitics of that corner.
# The target builds no stage.
sdf-views:
	@mkdir -p $(SDF_DIR)/work
	@for corner in $(SDF_CORNERS); do \
	    start=$$(date +%s.%N); rm -f $(SDF_DIR)/$(DESIGN_TOP)_$$corner.sdf; \
	    SDF_CORNER=$$corner SDF_DEF=$(ROUTED_DEF) SDF_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$$corner.spef \
	        SDF_OUT=$(SDF_DIR)/$(DESIGN_TOP)_$$corner.sdf \
	        $(LAYOUT) -log $(SDF_DIR)/work/$$corner.log scripts/sdf_view.tcl > /dev/null \
	        || { grep -E "^(FAIL|\[ERROR)" $(SDF_DIR)/work/$$corner.log; tail -3 $(SDF_DIR)/work/$$corner.log; exit 1; }; \
	    test -s $(SDF_DIR)/$(DESIGN_TOP)_$$corner.sdf || { echo "FAIL sdf-views: no SDF of $$corner"; exit 1; }; \
	    echo "sdf-views: $$corner $$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}') s"; \
	done

# --------------------------------------------------------------
#  Scan patterns with delays
# --------------------------------------------------------------

CAPTURE_MASK          ?= $(HANDOFF_DIR)/test/$(DESIGN_TOP)_capture_mask.txt
PATTERN_DIR           ?= $(FLOW_DIR)/patterns
PATTERN_COUNT         ?= 12
PATTERN_SEED          ?= 1
PATTERN_CORNERS       ?= $(SDF_CORNERS)
PATTERN_TIMEOUT       ?= 3600
# ns after the capture edge of the first pattern at which scan_en
# rises, in place of the tester's sequence; empty for the sequence
SCAN_EN_AFTER_CAPTURE ?=

.PHONY: pattern-sim

# The crossing endpoints come from the shift constraints as the timer
# loads them. The target builds no stage.
pattern-sim:
	@mkdir -p $(PATTERN_DIR)
	@ENDPOINT_NETLIST=$(NETLIST) ENDPOINT_OUT=$(PATTERN_DIR)/crossing_endpoints.txt \
	    $(LAYOUT) -log $(PATTERN_DIR)/crossing_endpoints.log scripts/crossing_endpoints.tcl > /dev/null \
	    || { grep -hE "^(FAIL|\[ERROR)" $(PATTERN_DIR)/crossing_endpoints.log; \
	         echo "FAIL pattern-sim: no crossing endpoints"; exit 1; }
	@python3 tests/patterns/pattern_sim.py --netlist $(NETLIST) --chains $(HANDOFF_DIR)/test/$(DESIGN_TOP)_scan_chains.txt \
	    --mask $(CAPTURE_MASK) --endpoints $(PATTERN_DIR)/crossing_endpoints.txt --bench tests/patterns/dlu_pattern_tb.sv \
	    --cell-models $(CELL_MODELS) --sram-models $(SRAM_MODELS) \
	    $(foreach corner,$(PATTERN_CORNERS),--sdf $(corner)=$(SDF_DIR)/$(DESIGN_TOP)_$(corner).sdf) \
	    --patterns $(PATTERN_COUNT) --seed $(PATTERN_SEED) --timeout $(PATTERN_TIMEOUT) \
	    $(if $(SCAN_EN_AFTER_CAPTURE),--scan-en-after-capture $(SCAN_EN_AFTER_CAPTURE)) \
	    --zero-delay "$(PATTERN_SIM_ZERO)" --timed "$(PATTERN_SIM_TIMED)" \
	    --sdf-line '$(PATTERN_SDF_LINE)' --violation-line '$(PATTERN_VIOLATION_LINE)' \
	    --margin-column $(PATTERN_MARGIN_COLUMN) --out $(PATTERN_DIR) > $(PATTERN_DIR)/report.txt; \
	    status=$$?; cat $(PATTERN_DIR)/report.txt; exit $$status
