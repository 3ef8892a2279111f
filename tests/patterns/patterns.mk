# ==============================================================
#  patterns.mk   SDF views and the timed scan-pattern simulation
# ==============================================================

# --------------------------------------------------------------
#  SDF views
# --------------------------------------------------------------

SDF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
SDF_DIR     = $(HANDOFF_DIR)/sdf

.PHONY: sdf-views eco3-sdf-views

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
#  Release 3.1
# --------------------------------------------------------------

eco3-sdf-views: eco3-%:
	@$(MAKE) --no-print-directory $* $(ECO3_OVERRIDES)
