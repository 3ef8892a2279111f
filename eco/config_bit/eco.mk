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
