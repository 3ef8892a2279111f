# ==============================================================
#  tools.mk   Tool commands of the flow
# ==============================================================

SYNTHESIS   = gatesyn tools/synth.tcl
LAYOUT      = laypnr -no_splash -exit -threads $(THREADS)
SIGNOFF     = signoff

# Four-state simulation of the RTL with the kit's cell and memory models
RESET_CHECK = poppy sim -f $(RESET_DIR)/files.f --top dlu_reset_check_tb --seed 1
RESET_CHECK_NETLIST = poppy sim -nospecify -f $(RESET_DIR)/netlist.f --top dlu_reset_check_tb --seed 1

# The TAP's steps against IEEE 1149.1 and the request's cycle after rst_n
TAP_CHECK = poppy sim -f $(TAP_DIR)/files.f --top dlu_tap_timing_tb --seed 1
TAP_CHECK_NETLIST = poppy sim -nospecify -f $(TAP_DIR)/netlist.f --top dlu_tap_timing_tb --seed 1

# --------------------------------------------------------------
#  Workload activity
# --------------------------------------------------------------

# Four-state RTL run of the bench, once whole for the window's markers,
# then counting from $(1) to $(2) ps into the SAIF $(3) of the scope.
# The second run is stopped at the window's end, where the simulator
# exits with 1, so make checks the SAIF's duration instead. Without
# +vcd_arrays the SAIF leaves out unpacked arrays and with them many
# registers.
WORKLOAD_SIM    = poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 --top $(BENCH_TOP)
WORKLOAD_WINDOW = $(WORKLOAD_SIM) +vcd_arrays --activity-scope $(subst /,.,$(ACTIVITY_SCOPE)) \
                  --activity-from $(1) -timeout $(2) --activity $(3)

# --------------------------------------------------------------
#  Equivalence
# --------------------------------------------------------------

# The reference is the RTL as word-level cells, written beside the
# netlist copy one folder below the folder the check runs in.
REFERENCE = gatesyn ref --top $(DESIGN_TOP) $(addprefix -G ,$(TOP_PARAMETERS)) -I $(SOURCE_DIR)/rtl \
            --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) $(addprefix --remove-port ,$(INSERTED_OUTPUTS)) \
            --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES)

EQUIVALENCE_BUDGET = 1200
EQUIVALENCE_JOB    = sed -e 's|@TOP@|$(DESIGN_TOP)|' \
                         -e "s|@LIBERTY@|'$(CELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)'|" \
                         -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(CLOCK_PORTS)))|" \
                         -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$(HELD_PORTS)))|" \
                         -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
                         tools/equivalence.yaml
EQUIVALENCE        = eqcheck --config

# Cells that synthesis and repair must not use: every register is
# sg13g2_dfrbpq_1, so that each has a scan twin of its own size. The
# latches are barred, and the delay cells stay free for hold repair.
DONT_USE_CELLS = sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 \
                 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* \
                 sg13g2_ebufn_* sg13g2_einvn_*

# Timer warnings for SDC objects that match nothing
UNMATCHED_MESSAGES = STA-03(49|51|63|66)|STA-0471| not found

# Line of the repair logs that counts the hold buffers of one repair
HOLD_REPAIR_MESSAGE = Inserted ([0-9]+) hold buffers

# Tools that CI needs on the machine
REQUIRED_TOOLS = gatesyn laypnr poppy eqcheck signoff openroad verilator yosys klayout

.PHONY: tools-present
tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# --------------------------------------------------------------
#  Netlist checks
# --------------------------------------------------------------

# Four-state netlist simulation with the kit's cell models and no
# timing. Each check appends its own file list, which names the top.
NETLIST_SIM = poppy sim -nospecify --threads 2 --build-threads 2 --seed $(NETCHECK_SEED) -f

# --------------------------------------------------------------
#  Scan patterns with delays
# --------------------------------------------------------------

# A zero-delay run of the netlist, and a run with one corner's SDF on
# the bench's instance dut, the cell models' timing checks with their
# negative limits and with notifiers that set a flop unknown, the
# wires to the output ports, and every violation in a report. The
# check fills in {mtm}, {sdf} and {violations} and appends the run's
# file list.
PATTERN_SIM_ZERO  = poppy sim -nospecify --threads 4 --build-threads 4 --seed 1 -f
PATTERN_SIM_TIMED = poppy sim +neg_tchk -tchk_xgen -sdf_port_wires --threads 4 --build-threads 4 --seed 1 \
                    -sdf_mtm {mtm} -sdf dlu_pattern_tb.dut={sdf} -tchk_report {violations} -f

# Log lines that the check reads: the SDF summary (cells matched,
# cells in the file, not found, of another type, parse errors), the
# violation count, and the report's column of each miss in ps
PATTERN_SDF_LINE       = ^\[sdf\] .* cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\).* parse errors ([0-9]+)
PATTERN_VIOLATION_LINE = ^\[tchk\] timing checks .*: ([0-9]+) violation
PATTERN_MARGIN_COLUMN  = short_by
