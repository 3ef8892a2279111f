# ==============================================================
#  Makefile   DLU synthesis and layout flow
# ==============================================================

BUILD_DIR   ?= build
FLOW_DIR    ?= $(BUILD_DIR)/flow
DESIGN_TOP  ?= dlu
# The sources are the frozen RTL and testbench of release 3.0 with the
# patches of releases 3.1 and 3.3, applied in order to a copy
SOURCE_DIR     = $(BUILD_DIR)/src
SOURCE_BASE    = rtl tb model tests design.json
SOURCE_PATCHES = eco/tap_update/rtl.patch eco/tap_update/test.patch eco/handshake/rtl.patch eco/handshake/test.patch
RTL_FILES   ?= $(addprefix $(SOURCE_DIR)/,$(sort $(wildcard rtl/*.sv)))
RTL_HEADERS ?= $(addprefix $(SOURCE_DIR)/,$(sort $(wildcard rtl/*.svh)))
LANES       ?= 2
THREADS     ?= 8
SDC_FILE    ?= constraints/flow.sdc
# Release 3.0's core at 56% utilization and 1.5:1 (Gapan-DLU Design
# Plan, section 10.5)
CORE_WIDTH  ?= 2177.28
CORE_HEIGHT ?= 1451.52

# Cells come from the flow's platform, whose LEFs and Liberty are the
# ones sign-off reads. The two-port memory is only in the kit.
PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS      = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_LEF      = $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SRAM_GDS      = $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
CELL_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_SLOW = $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LIB_TYP  = $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
SRAM_LIB_FAST = $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

include tools/tools.mk

TOP_PARAMETERS = $(if $(LANES),LANES=$(LANES))
SYNTH_DIR      = $(FLOW_DIR)/synth

CLOCK_PORTS      = clk ring_clk tck
HELD_PORTS       = scan_en=0 test_mode=0
INSERTED_OUTPUTS = scan_out
EQUIVALENCE_DIR  = $(FLOW_DIR)/equivalence
EQUIVALENCE_NET ?= $(FLOW_DIR)/place.v

comma := ,
space := $(subst x, ,x)

export FLOW_DIR DESIGN_TOP RTL_FILES THREADS SDC_FILE CORE_WIDTH CORE_HEIGHT TOP_PARAMETERS SYNTH_DIR
export PLATFORM_DIR TECH_LEF CELL_LEF CELL_GDS SRAM_LEF SRAM_GDS
export CELL_LIB_SLOW CELL_LIB_TYP CELL_LIB_FAST SRAM_LIB_SLOW SRAM_LIB_TYP SRAM_LIB_FAST DONT_USE_CELLS

CELL_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_DIR  ?= $(BUILD_DIR)/reset_check
TAP_DIR    ?= $(BUILD_DIR)/tap_check

KEY         = scripts/update_key
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
BLOCK_FLOW  = flow/$(DESIGN_TOP)
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(BLOCK_FLOW)/setup.tcl tools/tools.mk Makefile

.PHONY: all sources synth floorplan pdn place cts grt route eco final handoff layout-signoff check-floorplan check-routed chain-crossings \
        hold-area clock-report check-design ci-flow equivalence early reset-check tap-check ci ci-model ci-signoff clean FORCE

all: final

# --------------------------------------------------------------
#  Sources
# --------------------------------------------------------------

# rtl/, tb/, model/ and tests/ stay as released. The copy is made again
# whenever a patch or a released file changes.
sources: $(SOURCE_DIR)/applied.txt

$(SOURCE_DIR)/applied.txt: $(SOURCE_PATCHES) $(shell find $(SOURCE_BASE) -type f 2>/dev/null)
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp -r $(SOURCE_BASE) $(SOURCE_DIR)/
	@for patch in $(SOURCE_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(SOURCE_DIR) < $$patch || exit 1; \
	done
	@printf '%s\n' $(SOURCE_PATCHES) > $@

# --------------------------------------------------------------
#  Stages
# --------------------------------------------------------------

synth:     $(SYNTH_DIR)/dlu.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb
cts:       $(FLOW_DIR)/cts.odb
grt:       $(FLOW_DIR)/grt.odb
route:     $(FLOW_DIR)/route.odb
eco:       $(FLOW_DIR)/eco.odb
final:     $(FLOW_DIR)/final.gds

$(FLOW_DIR)/synth.key: $(SOURCE_DIR)/applied.txt FORCE
	@$(KEY) $@ $(RTL_FILES) $(RTL_HEADERS) $(CONSTRAINTS) tools/synth.tcl $(FLOW_COMMON) -- $(TOP_PARAMETERS) $(DESIGN_TOP)

$(SYNTH_DIR)/dlu.v: $(FLOW_DIR)/synth.key
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-046" $(SYNTH_DIR)/synth.log || true
	cp $(SYNTH_DIR)/dlu.v $(FLOW_DIR)/synth.v

$(FLOW_DIR)/floorplan.key: $(SYNTH_DIR)/dlu.v FORCE
	@$(KEY) $@ $(SYNTH_DIR)/dlu.v $(SDC_FILE) $(CONSTRAINTS) flow/floorplan.tcl $(BLOCK_FLOW)/floorplan.tcl $(BLOCK_FLOW)/pins.tcl flow/scan.tcl $(FLOW_COMMON) -- $(CORE_WIDTH) $(CORE_HEIGHT)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key
	$(LAYOUT) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW_DIR)/pdn.key: $(FLOW_DIR)/floorplan.odb FORCE
	@$(KEY) $@ $(FLOW_DIR)/floorplan.def flow/pdn.tcl $(FLOW_COMMON)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.key
	$(LAYOUT) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl > /dev/null

$(FLOW_DIR)/place.key: $(FLOW_DIR)/pdn.odb FORCE
	@$(KEY) $@ $(FLOW_DIR)/pdn.def $(SDC_FILE) $(CONSTRAINTS) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/scan_enable.tcl $(FLOW_COMMON)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.key
	$(LAYOUT) -log $(FLOW_DIR)/place.log flow/place.tcl > /dev/null
	@cat $(FLOW_DIR)/reports/place/summary.txt

$(FLOW_DIR)/cts.key: $(FLOW_DIR)/place.odb FORCE
	@$(KEY) $@ $(FLOW_DIR)/place.def $(SDC_FILE) $(CONSTRAINTS) flow/cts.tcl flow/scan.tcl $(BLOCK_FLOW)/clock.tcl $(FLOW_COMMON)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.key
	$(LAYOUT) -log $(FLOW_DIR)/cts.log flow/cts.tcl > /dev/null
	@cat $(FLOW_DIR)/reports/cts/summary.txt $(FLOW_DIR)/reports/cts/tree.txt

$(FLOW_DIR)/grt.key: $(FLOW_DIR)/cts.odb FORCE
	@$(KEY) $@ $(FLOW_DIR)/cts.def $(SDC_FILE) $(CONSTRAINTS) flow/grt.tcl flow/scan.tcl $(FLOW_COMMON)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.key
	$(LAYOUT) -log $(FLOW_DIR)/grt.log flow/grt.tcl > /dev/null
	@cat $(FLOW_DIR)/reports/grt/summary.txt

$(FLOW_DIR)/route.key: $(FLOW_DIR)/grt.odb FORCE
	@$(KEY) $@ $(FLOW_DIR)/grt.def $(SDC_FILE) $(CONSTRAINTS) flow/route.tcl $(FLOW_COMMON)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.key
	$(LAYOUT) -log $(FLOW_DIR)/route.log flow/route.tcl > /dev/null
	@cat $(FLOW_DIR)/reports/route/summary.txt

$(FLOW_DIR)/eco.key: $(FLOW_DIR)/route.odb FORCE
	@$(KEY) $@ $(FLOW_DIR)/route.def $(FLOW_DIR)/scan_chains.txt $(CONSTRAINTS) flow/eco.tcl flow/scan.tcl $(BLOCK_FLOW)/eco.tcl $(FLOW_COMMON)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.key
	$(LAYOUT) -log $(FLOW_DIR)/eco.log flow/eco.tcl > /dev/null
	@cat $(FLOW_DIR)/reports/eco/summary.txt

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/eco.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd map=$(PLATFORM_DIR)/sg13g2.map > $(FLOW_DIR)/final_gds.log 2>&1 \
	    || (grep -v "No mapping" $(FLOW_DIR)/final_gds.log | tail -5; rm -f $@; exit 1)
	@grep "^merge_gds" $(FLOW_DIR)/final_gds.log

layout-signoff: $(FLOW_DIR)/final.gds
	$(SIGNOFF) run signoff/dlu.toml --only $(SIGNOFF_LAYOUT_CHECKS) --out $(BUILD_DIR)/signoff_layout

# --------------------------------------------------------------
#  Hand-off views
# --------------------------------------------------------------

HANDOFF_DIR    ?= $(BUILD_DIR)/handoff
HANDOFF_LAYOUT ?= $(FLOW_DIR)/final.gds
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC_DIR = $(HANDOFF_DIR)/work/constraints
HANDOFF_VIEWS   = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_TOP)_$(mode)_$(corner)))
RC_RULES        = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
OPENROAD        = openroad -no_splash -exit -threads $(THREADS)

.PHONY: handoff-views

# The timing and test views, the SDF views and the capture mask
handoff: handoff-views
	@$(MAKE) --no-print-directory sdf-views capture-mask

# Parasitics are extracted once with sign-off's rules and scaled to
# each corner. Every timing view then comes from a session of its own
# with one mode and one corner, written from the mode's SDC without
# its set_driving_cell lines, which would count the port driver into
# every arc.
# The BIST description takes the run length from the netlist BIST
# check, so that check runs first.
handoff-views: $(HANDOFF_LAYOUT) sources
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_SDC_DIR) $(addprefix $(HANDOFF_DIR)/,gds lef lib spef sdc netlist test)
	sed '/set_driving_cell/d' constraints/dlu.sdc > $(HANDOFF_SDC_DIR)/dlu.sdc
	cp $(foreach mode,$(MODES),constraints/$(mode).sdc) $(HANDOFF_SDC_DIR)/
	@start=$$(date +%s.%N); \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" RC_RULES=$(RC_RULES) \
	    $(OPENROAD) -log $(HANDOFF_DIR)/work/parasitics.log flow/handoff_rc.tcl > /dev/null \
	    || { tail -5 $(HANDOFF_DIR)/work/parasitics.log; exit 1; }; \
	echo "handoff: parasitics $$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}') s"
	@for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do \
	    start=$$(date +%s.%N); \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	        $(LAYOUT) -log $(HANDOFF_DIR)/work/$${mode}_$$corner.log flow/handoff.tcl > /dev/null \
	        || { tail -5 $(HANDOFF_DIR)/work/$${mode}_$$corner.log; exit 1; }; \
	    echo "handoff: $$mode $$corner $$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}') s"; \
	done; done
	HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) -log $(HANDOFF_DIR)/work/abstract.log flow/handoff_lef.tcl > /dev/null
	python3 scripts/abstract_supply.py --lef $(HANDOFF_DIR)/work/$(DESIGN_TOP)_abstract.lef --def $(ROUTED_DEF) \
	    --sources $(POWER_SOURCES) --top $(DESIGN_TOP) --out $(HANDOFF_DIR)/lef/$(DESIGN_TOP).lef
	@for mode in $(MODES); do \
	    HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN_TOP)_slow_1p08V_125C.spef \
	        $(LAYOUT) -log $(HANDOFF_DIR)/work/sdc_$$mode.log flow/handoff_sdc.tcl > /dev/null || exit 1; \
	done
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/gds/$(DESIGN_TOP).gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/netlist/$(DESIGN_TOP).v
	python3 scripts/scan_view.py --netlist $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def --chains $(SCAN_CHAINS) \
	    --liberty $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) --out $(HANDOFF_DIR)/test/$(DESIGN_TOP)_scan_chains.txt
	$(MAKE) --no-print-directory mbist-check NETLIST=$(FLOW_DIR)/final.v
	python3 scripts/bist_description.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	    --tap $(SOURCE_ROOT)rtl/dlu_tap.sv --mbist $(SOURCE_ROOT)rtl/dlu_mbist.sv --top $(SOURCE_ROOT)rtl/dlu.sv \
	    --store $(SOURCE_ROOT)rtl/dlu_store.sv --clock-mux $(SOURCE_ROOT)rtl/dlu_clock_mux.sv \
	    --bench $(SOURCE_ROOT)tests/mbist/dlu_mbist_tb.sv --check-dir $(NETCHECK_DIR)/mbist \
	    --design $(DESIGN_JSON) --out $(HANDOFF_DIR)/test/$(DESIGN_TOP)_bist.rst
	$(MAKE) --no-print-directory spare-table SPARE_TABLE=$(HANDOFF_DIR)/spare_cells.rst
	@missing=0; for file in gds/$(DESIGN_TOP).gds lef/$(DESIGN_TOP).lef netlist/$(DESIGN_TOP).v \
	    $(foreach view,$(HANDOFF_VIEWS),lib/$(view).lib) \
	    $(foreach corner,$(HANDOFF_CORNERS),spef/$(DESIGN_TOP)_$(corner).spef) \
	    $(foreach mode,$(MODES),sdc/$(DESIGN_TOP)_$(mode).sdc) \
	    test/$(DESIGN_TOP)_scan_chains.txt test/$(DESIGN_TOP)_bist.rst spare_cells.rst spare_cells.csv; do \
	    if [ -s $(HANDOFF_DIR)/$$file ]; then echo "PASS handoff: $$file"; \
	    else echo "FAIL handoff: $$file missing or empty"; missing=1; fi; \
	done; [ $$missing -eq 0 ]

.PHONY: pin-table pin-places spare-table

# The pin table of the documents, regenerated from the routed DEF
pin-table: $(FLOW_DIR)/final.gds
	python3 scripts/pin_table.py --def $(ROUTED_DEF) --out doc/pins.rst

# The floorplan's pin script, regenerated from the committed pin table
pin-places:
	python3 scripts/pin_places.py --table doc/pins.rst --out $(BLOCK_FLOW)/pins.tcl --reference-die 2173.92 1451.52 \
	    --source "doc/pins.rst of commit a9a9485, the layout of release 2.0 (run 31)"

# The spare cell groups of the routed DEF, as a table and a CSV beside
# it. The target builds no stage.
SPARE_TABLE ?= $(HANDOFF_DIR)/spare_cells.rst

spare-table:
	@python3 scripts/spare_table.py --def $(ROUTED_DEF) --lef $(CELL_LEF) $(SRAM_LEF) --chains $(SCAN_CHAINS) \
	    --out $(SPARE_TABLE)

# --------------------------------------------------------------
#  Checks
# --------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/place.odb
	$(LAYOUT) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	    || (grep -E "^(FAIL|PASS|ERROR)" $(FLOW_DIR)/check_floorplan.log; exit 1)
	@grep -E "^(FAIL|PASS|note)" $(FLOW_DIR)/check_floorplan.log

ROUTED_DEF   ?= $(FLOW_DIR)/final.def
ROUTED_SPEF  ?= $(FLOW_DIR)/final.spef
ROUTED_STAGE ?= $(FLOW_DIR)/eco.odb

# The same targets on the routed layout, where utilization counts
# the clock tree, repair and hold buffers and must lie in 55-57%.
check-routed: $(ROUTED_STAGE)
	@test -s $(ROUTED_DEF) || { echo "FAIL check_floorplan: $(ROUTED_DEF) missing"; exit 1; }
	@CHECK_ROUTED=1 CHECK_DEF=$(ROUTED_DEF) $(LAYOUT) -log $(FLOW_DIR)/check_routed.log scripts/check_floorplan.tcl > /dev/null; \
	    status=$$?; grep -E "^(FAIL|PASS|note)" $(FLOW_DIR)/check_routed.log; \
	    grep -q "^PASS check_floorplan" $(FLOW_DIR)/check_routed.log && [ $$status -eq 0 ]

# Every buffer that hold repair added, in any stage and for any mode,
# is held to 8% of the standard-cell area.
HOLD_AREA_LIMIT   = 8
HOLD_REPAIR_LOGS ?= $(foreach stage,place cts grt route eco,$(FLOW_DIR)/$(stage).log)

hold-area: $(ROUTED_STAGE)
	@test -s $(ROUTED_DEF) || { echo "FAIL hold-area: $(ROUTED_DEF) missing"; exit 1; }
	@CHECK_DEF=$(ROUTED_DEF) HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) HOLD_REPAIR_LOGS="$(HOLD_REPAIR_LOGS)" \
	    HOLD_REPAIR_MESSAGE="$(HOLD_REPAIR_MESSAGE)" \
	    $(LAYOUT) -log $(FLOW_DIR)/hold_area.log scripts/hold_area.tcl > /dev/null; \
	    status=$$?; grep -E "^(FAIL|PASS)" $(FLOW_DIR)/hold_area.log; \
	    grep -q "^PASS hold-area" $(FLOW_DIR)/hold_area.log && [ $$status -eq 0 ]

# Instance count against the plan, and each clock tree's insertion
# delay and skew at the slow and the fast corner.
PLANNED_INSTANCES = 33000

clock-report: $(ROUTED_STAGE)
	@status=0; for corner in slow fast; do \
	    log=$(FLOW_DIR)/clock_report_$$corner.log; \
	    CLOCK_CORNER=$$corner CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(ROUTED_SPEF) SDC_FILE=constraints/func.sdc \
	        PLANNED_INSTANCES=$(PLANNED_INSTANCES) $(LAYOUT) -log $$log scripts/clock_report.tcl > /dev/null || status=1; \
	    grep -E "^(FAIL|PASS)" $$log; \
	    grep -q "^PASS clock-report" $$log || status=1; \
	done; exit $$status

# Standard-cell area of the routed layout by class and by unit. The
# synthesized netlist tells synthesis cells from those that the layout
# flow inserted or resized.
AREA_NETLIST ?= $(firstword $(wildcard $(SYNTH_DIR)/dlu.v) $(FLOW_DIR)/synth.v)
AREA_DIR     ?= $(FLOW_DIR)/reports/area

.PHONY: area-report

area-report:
	python3 scripts/area_breakdown.py --synth $(AREA_NETLIST) --def $(ROUTED_DEF) --lef $(CELL_LEF) $(SRAM_LEF) \
	    --out $(AREA_DIR)

# Sign-off's power and drop with the memories at the sustained input
# rate's 0.44 mW an instance in place of the workload window's 0.35 mW
# (Gapan-DLU Design Plan, section 10.5). The copy of the configuration
# is written here and never committed. The target builds no stage.
SUSTAINED_DIR    ?= $(BUILD_DIR)/ir_sustained
SUSTAINED_MACROS  = 0.44

.PHONY: ir-sustained

ir-sustained:
	@mkdir -p $(SUSTAINED_DIR)
	@sed -e 's/^\(macro_mw\.[A-Za-z0-9_]* *= *\)0\.35$$/\1$(SUSTAINED_MACROS)/' signoff/dlu.toml \
	    > $(SUSTAINED_DIR)/dlu_sustained.toml
	@grep -q "= $(SUSTAINED_MACROS)$$" $(SUSTAINED_DIR)/dlu_sustained.toml \
	    || { echo "FAIL ir-sustained: no macro_mw line of 0.35 in signoff/dlu.toml"; exit 1; }
	$(SIGNOFF) run $(SUSTAINED_DIR)/dlu_sustained.toml --only power,ir --out $(SUSTAINED_DIR)/run

# Worst setup path of each named path class and the failing
# endpoints by unit, on a placed stage with placement parasitics, or
# on a routed stage with its SPEF (PATH_SPEF). The target builds no
# stage.
PATH_STAGE   ?= place
PATH_SPEF    ?=
PATH_SDC_DIR ?= constraints
PATH_DIR     ?= $(FLOW_DIR)/reports

.PHONY: path-classes

path-classes:
	@mkdir -p $(PATH_DIR); status=0; for mode in func capture mbist; do \
	    PATH_STAGE=$(PATH_STAGE) PATH_SPEF=$(PATH_SPEF) PATH_MODE=$$mode PATH_REPORT=$(PATH_DIR)/path_classes_$$mode.txt \
	    SDC_FILE=$(PATH_SDC_DIR)/$$mode.sdc $(LAYOUT) -log $(PATH_DIR)/path_classes_$$mode.log \
	        scripts/path_classes.tcl > /dev/null || status=1; \
	    grep -E "^(FAIL|PASS)" $(PATH_DIR)/path_classes_$$mode.log; \
	    grep -q "^PASS path-classes" $(PATH_DIR)/path_classes_$$mode.log || status=1; \
	    grep -q "^FAIL" $(PATH_DIR)/path_classes_$$mode.log && status=1; \
	done; exit $$status

# Workload power of a layout stage at sign-off's power corner and mode,
# with the activity of the RTL bench over the workload window that the
# bench announces. Place and cts take placement parasitics, grt its
# global routes, and the routed stages their SPEF. The target builds
# no stage.
ACTIVITY_DIR   ?= $(BUILD_DIR)/activity
ACTIVITY_SCOPE  = dlu_tb/dut
BENCH_TOP       = dlu_tb
WORKLOAD_SAIF   = $(ACTIVITY_DIR)/workload.saif
BENCH_SOURCES   = $(SOURCE_DIR)/tb/dlu_ref_pkg.sv $(SOURCE_DIR)/tb/dlu_tb.sv
POWER_STAGE    ?= grt
POWER_SPEF     ?= $(if $(filter final,$(POWER_STAGE)),$(ROUTED_SPEF),$(FLOW_DIR)/$(POWER_STAGE).spef)
POWER_SDC       = constraints/func.sdc
# The bench's core clock at the period of design.json
CLOCK_PLUSARG   = +period_ns=$(shell python3 -c "import json; print([c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'][0])")

.PHONY: power-estimate

$(WORKLOAD_SAIF): $(SOURCE_DIR)/applied.txt scripts/flat_saif.py design.json
	@mkdir -p $(ACTIVITY_DIR)
	@printf '%s\n' +incdir+$(SOURCE_DIR)/rtl +incdir+$(SOURCE_DIR)/tb -DFUNCTIONAL $(RTL_FILES) $(CELL_MODELS) \
	    $(SOURCE_DIR)/tb/sram_model.sv $(BENCH_SOURCES) \
	    > $(ACTIVITY_DIR)/files.f
	$(WORKLOAD_SIM) -f $(ACTIVITY_DIR)/files.f +test=workload $(CLOCK_PLUSARG) > $(ACTIVITY_DIR)/workload.log 2>&1 \
	    || { tail -5 $(ACTIVITY_DIR)/workload.log; exit 1; }
	@start=$$(sed -n 's/^FIGURE workload_start_ns //p' $(ACTIVITY_DIR)/workload.log); \
	end=$$(sed -n 's/^FIGURE workload_end_ns //p' $(ACTIVITY_DIR)/workload.log); \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "activity: no workload window in $(ACTIVITY_DIR)/workload.log"; exit 1; }; \
	echo "activity: workload window $$start to $$end ns"; \
	rm -f $(ACTIVITY_DIR)/window.saif; \
	$(call WORKLOAD_WINDOW,$$((start * 1000)),$$((end * 1000)),$(ACTIVITY_DIR)/window.saif) \
	    -f $(ACTIVITY_DIR)/files.f +test=workload $(CLOCK_PLUSARG) > $(ACTIVITY_DIR)/window.log 2>&1; \
	python3 scripts/flat_saif.py --saif $(ACTIVITY_DIR)/window.saif --scope $(ACTIVITY_SCOPE) \
	    --window-ps $$(( (end - start) * 1000 )) --out $@

power-estimate: $(WORKLOAD_SAIF)
	@test -s $(FLOW_DIR)/$(POWER_STAGE).odb || { echo "power-estimate: $(FLOW_DIR)/$(POWER_STAGE).odb missing"; exit 1; }
	POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(WORKLOAD_SAIF) POWER_SCOPE=$(ACTIVITY_SCOPE) POWER_SPEF=$(POWER_SPEF) \
	    POWER_SDC=$(POWER_SDC) POWER_REPORT=$(FLOW_DIR)/reports/power_$(POWER_STAGE).txt \
	    $(LAYOUT) -log $(FLOW_DIR)/power_$(POWER_STAGE).log scripts/power_estimate.tcl > /dev/null \
	    || { grep -E "^Error|ERROR" $(FLOW_DIR)/power_$(POWER_STAGE).log | tail -5; exit 1; }
	@grep "^power_estimate" $(FLOW_DIR)/power_$(POWER_STAGE).log

# Every scan link that changes clock domain, timed in shift at the
# slow and the fast corner with the hand-off parasitics, which are
# scaled as sign-off scales them: a lockup latch on the launching
# clock, and no negative slack into it or out of it.
chain-crossings:
	@status=0; for corner in slow fast; do \
	    log=$(FLOW_DIR)/chain_crossings_$$corner.log; \
	    spef=$(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$$(echo $(HANDOFF_CORNERS) | tr ' ' '\n' | grep "^$$corner").spef; \
	    CHECK_CORNER=$$corner CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$$spef SDC_FILE=constraints/shift.sdc \
	        SCAN_CHAINS=$(SCAN_CHAINS) $(LAYOUT) -log $$log scripts/chain_crossings.tcl > /dev/null || status=1; \
	    grep -E "^(FAIL|PASS|note)" $$log | sed "s/^/$$corner: /"; \
	    grep -q "^PASS chain-crossings" $$log || status=1; \
	done; exit $$status

# Scan flops that can capture an unknown in a capture cycle, traced on
# the routed netlist with the ports below held and every scan cell's
# output free. Each unknown source must stand in the table with the
# plan section that names it, and the bank capture registers fed by a
# memory must number 384, 12 x 32 bits (Gapan-DLU Design Plan,
# sections 7.1 and 8.7). The target builds nothing.
CAPTURE_NETLIST  ?= $(FLOW_DIR)/final.v
CAPTURE_HELD      = test_mode=1 scan_en=0
CAPTURE_SOURCES   = scripts/capture_mask_sources.txt
CAPTURE_REGISTERS = g_bank\[[0-9]+\]\.u_bank\.rd_data\[
CAPTURE_BANK_BITS = 384

.PHONY: capture-mask

capture-mask:
	@python3 scripts/capture_mask.py --netlist $(CAPTURE_NETLIST) --chains $(HANDOFF_DIR)/test/$(DESIGN_TOP)_scan_chains.txt \
	    --liberty $(CELL_LIB_SLOW) --memory $(SRAM_LIB_SLOW) --sources $(CAPTURE_SOURCES) --held $(CAPTURE_HELD) \
	    --bank-registers '$(CAPTURE_REGISTERS)' --bank-bits $(CAPTURE_BANK_BITS) \
	    --out $(HANDOFF_DIR)/test/$(DESIGN_TOP)_capture_mask.txt

# The core reset from the synchronizer's second stage, timed at the
# slow corner in func: buffer depth, worst slew and the delay to the
# farthest reset pin, which must stay within the limit below.
RESET_TREE_LIMIT ?= 2.0

.PHONY: reset-tree-report

reset-tree-report:
	@CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(ROUTED_SPEF) SDC_FILE=constraints/func.sdc RESET_TREE_LIMIT=$(RESET_TREE_LIMIT) \
	    $(LAYOUT) -log $(FLOW_DIR)/reset_tree.log scripts/reset_tree.tcl > /dev/null; \
	    status=$$?; grep -E "^(reset tree|FAIL|PASS)" $(FLOW_DIR)/reset_tree.log; \
	    grep -q "^PASS reset-tree" $(FLOW_DIR)/reset_tree.log && [ $$status -eq 0 ]

# The scan_en tree in shift, with the per-corner SPEF of the hand-off:
# buffers behind the port buffer, levels, fanout, worst slew, and the
# earliest (fast) and latest (slow) arrival at an SE pin from the port.
ENABLE_TREE_BUFFERS ?= 760
ENABLE_TREE_LEVELS  ?= 8
ENABLE_TREE_DELAY   ?= 5.0

.PHONY: scan-enable-report

scan-enable-report:
	@status=0; for corner in slow fast; do \
	    log=$(FLOW_DIR)/scan_enable_tree_$$corner.log; \
	    spef=$(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$$(echo $(HANDOFF_CORNERS) | tr ' ' '\n' | grep "^$$corner").spef; \
	    CHECK_CORNER=$$corner CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$$spef SDC_FILE=constraints/shift.sdc \
	        ENABLE_TREE_BUFFERS=$(ENABLE_TREE_BUFFERS) ENABLE_TREE_LEVELS=$(ENABLE_TREE_LEVELS) \
	        ENABLE_TREE_DELAY=$(ENABLE_TREE_DELAY) $(LAYOUT) -log $$log scripts/scan_enable_tree.tcl > /dev/null || status=1; \
	    grep -E "^(scan enable tree|FAIL|PASS)" $$log; \
	    grep -q "^PASS scan-enable-tree" $$log || status=1; \
	done; exit $$status

# Every view against the flat block, mode by mode and corner by
# corner, each side in a session of its own. VIEW_LIB_DIR can point
# at other views.
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/check_views
VIEW_LIB_DIR   ?= $(HANDOFF_DIR)/lib

.PHONY: check-views check-abstract

check-views:
	@rm -rf $(VIEWS_CHECK_DIR); mkdir -p $(VIEWS_CHECK_DIR); status=0; empty=0; \
	for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do \
	    for side in block view; do \
	        VIEW_SIDE=$$side VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_WORK=$(VIEWS_CHECK_DIR) \
	        VIEW_SDC=constraints/$$mode.sdc CHECK_DEF=$(ROUTED_DEF) \
	        VIEW_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$$corner.spef \
	        VIEW_LIB=$(VIEW_LIB_DIR)/$(DESIGN_TOP)_$${mode}_$$corner.lib \
	            $(LAYOUT) -log $(VIEWS_CHECK_DIR)/$${mode}_$${corner}_$$side.log scripts/check_views.tcl > /dev/null \
	            || { status=1; break; }; \
	    done; \
	    log=$(VIEWS_CHECK_DIR)/$${mode}_$${corner}_view.log; \
	    grep -hE "^(FAIL|PASS|note)" $(VIEWS_CHECK_DIR)/$${mode}_$${corner}_*.log; \
	    grep -qE "^(PASS|FAIL)" $$log 2>/dev/null \
	        || { echo "FAIL check-views: $$mode $$corner gave no result"; status=1; empty=$$((empty + 1)); }; \
	done; done; \
	echo "check-views: $$(cat $(VIEWS_CHECK_DIR)/*_view.log 2>/dev/null | grep -c '^PASS') passed," \
	    "$$(( $$(cat $(VIEWS_CHECK_DIR)/*.log 2>/dev/null | grep -c '^FAIL') + empty )) failed"; \
	exit $$status

# The abstract against the routed DEF, the GDS and sign-off's feed
# points
STREAM_MAP      = $(PLATFORM_DIR)/sg13g2.map
SIGNOFF_CONFIG ?= signoff/dlu.toml

check-abstract:
	@python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/lef/$(DESIGN_TOP).lef --def $(ROUTED_DEF) \
	    --gds $(HANDOFF_DIR)/gds/$(DESIGN_TOP).gds --map $(STREAM_MAP) --config $(SIGNOFF_CONFIG) --top $(DESIGN_TOP)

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

# The netlist after scan stitching against the RTL, in functional
# mode. The check refuses paths through links and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
$(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/final.v: $(FLOW_DIR)/eco.odb

equivalence: $(EQUIVALENCE_NET)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(REFERENCE) > $(EQUIVALENCE_DIR)/reference.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1)
	scripts/drop_ports $(EQUIVALENCE_NET) $(EQUIVALENCE_DIR)/in/net.v $(INSERTED_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	$(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) job.yaml > run.log 2>&1; \
	    status=$$?; tail -3 run.log; exit $$status

early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run signoff/dlu.toml --early $(FLOW_DIR)/place.def --out $(BUILD_DIR)/signoff_early

# Registers and outputs must leave X once the resets are released.
# The file list is the design's own RTL followed by the kit's models.
# A patched copy of the sources is checked with SOURCE_ROOT set to its
# folder, with a trailing slash, and DESIGN_JSON to its description.
SOURCE_ROOT ?= $(SOURCE_DIR)/
DESIGN_JSON ?= eco/handshake/design.json

reset-check: sources
	@mkdir -p $(RESET_DIR)
	@python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); \
	    print('\n'.join(['+incdir+' + i for i in d['inc']] + ['-DFUNCTIONAL'] + d['files']))" > $(RESET_DIR)/files.f
	@printf '%s\n' $(SOURCE_ROOT)tests/reset/dlu_reset_check_tb.sv $(CELL_MODELS) $(SRAM_MODELS) >> $(RESET_DIR)/files.f
	$(RESET_CHECK) > $(RESET_DIR)/sim.log 2>&1; status=$$?; tail -3 $(RESET_DIR)/sim.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(RESET_DIR)/sim.log)" = "XCHECK PASS" ]

# The TAP's steps that depart from IEEE 1149.1 (Interface Specification,
# section 6.3), its update edges and clears, and the cycle of a request
# still at 1 after rst_n (section 7.3), on the RTL, whose TAP registers
# the bench reads by hierarchy. The netlist mode reads the ports alone.
TAP_CHECKS         ?= 138
TAP_NETLIST_CHECKS ?= 44

tap-check: sources
	@mkdir -p $(TAP_DIR)
	@python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); \
	    print('\n'.join(['+incdir+' + i for i in d['inc']] + ['-DFUNCTIONAL'] + d['files']))" > $(TAP_DIR)/files.f
	@printf '%s\n' $(SOURCE_ROOT)tests/tap/dlu_tap_timing_tb.sv $(CELL_MODELS) $(SRAM_MODELS) >> $(TAP_DIR)/files.f
	$(TAP_CHECK) > $(TAP_DIR)/sim.log 2>&1; status=$$?; grep -E "^(FAIL|INFO)" $(TAP_DIR)/sim.log; tail -1 $(TAP_DIR)/sim.log; \
	    [ $$status -eq 0 ] && tail -1 $(TAP_DIR)/sim.log | grep -q "^TAP CHECK PASS: $(TAP_CHECKS) checks$$"

# The TAP check with NETLIST defined, on a netlist with the kit's cell
# and memory models
.PHONY: tap-check-netlist

tap-check-netlist: sources
	@mkdir -p $(TAP_DIR)
	@test -f $(NETLIST) || { echo "tap-check-netlist: missing $(NETLIST)"; exit 1; }
	@printf '%s\n' -DFUNCTIONAL -DNETLIST $(NETLIST) $(SOURCE_ROOT)tests/tap/dlu_tap_timing_tb.sv \
	    $(CELL_MODELS) $(SRAM_MODELS) > $(TAP_DIR)/netlist.f
	$(TAP_CHECK_NETLIST) > $(TAP_DIR)/netlist.log 2>&1; status=$$?; grep -E "^(FAIL|INFO)" $(TAP_DIR)/netlist.log; \
	    tail -1 $(TAP_DIR)/netlist.log; \
	    [ $$status -eq 0 ] && tail -1 $(TAP_DIR)/netlist.log | grep -q "^TAP CHECK PASS: $(TAP_NETLIST_CHECKS) checks$$"

# The reset check on a netlist, with the kit's cell models
reset-check-netlist: sources
	@mkdir -p $(RESET_DIR)
	@test -f $(NETLIST) || { echo "reset-check-netlist: missing $(NETLIST)"; exit 1; }
	@printf '%s\n' -DFUNCTIONAL $(NETLIST) $(SOURCE_ROOT)tests/reset/dlu_reset_check_tb.sv $(CELL_MODELS) $(SRAM_MODELS) \
	    > $(RESET_DIR)/netlist.f
	$(RESET_CHECK_NETLIST) > $(RESET_DIR)/netlist.log 2>&1; status=$$?; tail -3 $(RESET_DIR)/netlist.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(RESET_DIR)/netlist.log)" = "XCHECK PASS" ]

# --------------------------------------------------------------
#  Continuous integration
# --------------------------------------------------------------

SIGNOFF_CI_CHECKS     ?= lock,design,bench,coverage,mutants
SIGNOFF_LAYOUT_CHECKS ?= slack,electrical,clocks,placement,macros,grid,routing,antenna
CI_STEPS = ci-model ci-signoff reset-check tap-check ci-flow equivalence early scan-check mbist-check reset-check-netlist \
           tap-check-netlist

# The model's self-test, run in the copy
ci-model: sources
	cd $(SOURCE_DIR) && python3 model/test_model.py

ci-signoff: sources
	$(SIGNOFF) run signoff/dlu.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD_DIR)/signoff_ci

# Every step runs, whatever the one before gave, and counts once.
ci:
	@mkdir -p $(BUILD_DIR)/ci
	@passed=0; failed=0; rm -f $(BUILD_DIR)/ci/summary.txt; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then verdict=PASS; passed=$$((passed + 1)); \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-4s  %-19s  %4d s\n' $$verdict $$step $$(( $$(date +%s) - start )) >> $(BUILD_DIR)/ci/summary.txt; \
	done; \
	echo "==== summary"; cat $(BUILD_DIR)/ci/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(FLOW_DIR) $(HANDOFF_DIR)

FORCE:

# ==============================================================
#  Netlist checks
# ==============================================================

NETLIST            ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/place.v)
SCAN_CHAINS        ?= $(FLOW_DIR)/scan_chains.txt
NETCHECK_DIR       ?= $(BUILD_DIR)/netcheck
NETCHECK_SEED      ?= 1
MBIST_FAULT_MEMORY ?= 7
MBIST_FAULT_PATH   ?= g_bank[$(MBIST_FAULT_MEMORY)].u_bank.u_sram.u_macro

SIGNOFF_DIR   ?= $(BUILD_DIR)/signoff/dlu
POWER_SOURCES ?= $(FLOW_DIR)/power_sources.txt

.PHONY: scan-check mbist-check scan-power reset-check-netlist

scan-check: sources
	@python3 scripts/scan_shift_check.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	    --bench $(SOURCE_ROOT)tests/scan/dlu_scan_tb.sv --models $(CELL_MODELS) $(SOURCE_ROOT)tb/sram_model.sv \
	    --out $(NETCHECK_DIR)/scan -- $(NETLIST_SIM)

mbist-check: sources
	@python3 scripts/mbist_netlist_check.py --netlist $(NETLIST) --bench $(SOURCE_ROOT)tests/mbist/dlu_mbist_tb.sv \
	    --cell-models $(CELL_MODELS) --sram-models $(SRAM_MODELS) --fault-model $(SOURCE_ROOT)tb/sram_model.sv \
	    --fault-memory $(MBIST_FAULT_MEMORY) --fault-path '$(MBIST_FAULT_PATH)' \
	    --out $(NETCHECK_DIR)/mbist -- $(NETLIST_SIM)

# Random-fill scan shift at 25 MHz on the routed netlist, timed in
# shift mode at the slow corner, against the functional power of the
# last whole sign-off run. Where shift draws more, its supply drop is
# held to 1.6% a rail (2% at 1.25 times the power).
scan-power: sources
	@python3 scripts/scan_power.py --netlist $(NETLIST) --def $(ROUTED_DEF) --spef $(ROUTED_SPEF) \
	    --chains $(SCAN_CHAINS) --bench scripts/scan_power_tb.sv --models $(CELL_MODELS) $(SOURCE_ROOT)tb/sram_model.sv \
	    --sources $(POWER_SOURCES) --functional $(SIGNOFF_DIR) --layout "$(LAYOUT)" \
	    --out $(NETCHECK_DIR)/scan_power -- $(NETLIST_SIM)

# ==============================================================
#  Sign-off
# ==============================================================

# Extra options of the whole run, such as --record or -j
SIGNOFF_FLAGS ?=

SIGNOFF_CHECKS = scan-check mbist-check reset-check reset-check-netlist check-routed hold-area scan-power clock-report \
                 chain-crossings check-views check-abstract reset-tree-report scan-enable-report area-report

.PHONY: signoff

# The checks of the release that sign-off does not make, after the
# list above
SIGNOFF_RELEASE_CHECKS = tap-check tap-check-netlist capture-mask pattern-sim

# The layout and its hand-off views are built first, and sign-off and
# the checks that it does not make then run on them, each whatever the
# one before gave. Every item counts once in the summary.
signoff:
	@mkdir -p $(BUILD_DIR)/signoff_summary
	@summary=$(BUILD_DIR)/signoff_summary/summary.txt; rm -f $$summary; failed=0; built=1; \
	item() { printf '%-4s  %-19s  %5d s  %s\n' $$1 $$2 $$3 "$$4" >> $$summary; [ $$1 = PASS ] || failed=$$((failed + 1)); }; \
	echo "==== layout"; start=$$(date +%s); \
	if $(MAKE) --no-print-directory final handoff; then item PASS layout $$(( $$(date +%s) - start )) "final handoff"; \
	else built=0; item FAIL layout $$(( $$(date +%s) - start )) "flow or hand-off failed"; fi; \
	for step in sign-off $(SIGNOFF_CHECKS) $(SIGNOFF_RELEASE_CHECKS); do \
	    echo "==== $$step"; start=$$(date +%s); \
	    if [ $$built -eq 0 ]; then item FAIL $$step 0 "not run, the layout failed"; continue; fi; \
	    if [ $$step = sign-off ]; then command="$(SIGNOFF) run signoff/dlu.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)"; \
	    else command="$(MAKE) --no-print-directory $$step"; fi; \
	    if $$command; then item PASS $$step $$(( $$(date +%s) - start )) ""; \
	    else item FAIL $$step $$(( $$(date +%s) - start )) "see its output above"; fi; \
	done; \
	echo "==== summary"; cat $$summary; \
	echo "$$failed of $$(wc -l < $$summary) items failed"; \
	[ $$failed -eq 0 ]

# --------------------------------------------------------------
#  Layout picture for the README
# --------------------------------------------------------------

.PHONY: picture
picture: runs/layout.png

runs/layout.png: $(FLOW_DIR)/final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$(FLOW_DIR)/final.gds -rd def=$(ROUTED_DEF) -rd png=$@

# ==============================================================
#  Test views
# ==============================================================

# SDF views and the timed scan patterns
include tests/patterns/patterns.mk
