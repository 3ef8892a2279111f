# ==============================================================
#  tools.mk   Tool commands of the flow
# ==============================================================

SYNTHESIS   = gatesyn tools/synth.tcl
LAYOUT      = laypnr -no_splash -exit -threads $(THREADS)
EQUIVALENCE = eqcheck
REFERENCE   = gatesyn ref
SIGNOFF     = signoff

# Cells that synthesis and repair must not use: every register is
# sg13g2_dfrbpq_1, so that each has a scan twin of its own size.
DONT_USE_CELLS = sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 \
                 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* \
                 sg13g2_ebufn_* sg13g2_einvn_*

# Timer warnings for SDC objects that match nothing
UNMATCHED_MESSAGES = STA-03(49|51|63|66)|STA-0471| not found

# Tools that CI needs on the machine
REQUIRED_TOOLS = gatesyn laypnr poppy eqcheck signoff openroad verilator yosys klayout

.PHONY: tools-present
tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
