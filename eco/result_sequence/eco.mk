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
