# ==============================================================
#  dlu.toml   Sign-off configuration of the DLU block
# ==============================================================

include = "signoff/dlu.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# --------------------------------------------------------------
#  Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# --------------------------------------------------------------
#  Macros
# --------------------------------------------------------------

# The bench plants memory faults through its own model of the macro
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

# --------------------------------------------------------------
#  Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# --------------------------------------------------------------
#  Power
# --------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Sign-off takes a memory's read and write energy only where the
# product of its enable pins' duties holds. The workload window at
# 6.666 ns holds the same 12,388 reads and 1,152 writes as at 7.518 ns
# in 64,973 ns, which draw 4.78 mW with the other pins; sign-off's own
# 0.55 mW at 7.518 ns becomes 0.62 mW, and the difference is spread
# evenly over the instances (Gapan-DLU Design Plan, section 10.7).
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.35

# Five TopMetal2 taps per rail from the chip grid: the core centre and
# each quadrant centre, on the straps that flow/pdn.tcl places there
sources.VDD = [["TopMetal2", 1098.240, 739.360], ["TopMetal2", 553.920, 361.360], ["TopMetal2", 1642.560, 361.360], ["TopMetal2", 553.920, 1117.360], ["TopMetal2", 1642.560, 1117.360]]
sources.VSS = [["TopMetal2", 1098.240, 701.560], ["TopMetal2", 553.920, 399.160], ["TopMetal2", 1642.560, 399.160], ["TopMetal2", 553.920, 1079.560], ["TopMetal2", 1642.560, 1079.560]]

# --------------------------------------------------------------
#  Goals of release 3.0 (Gapan-DLU Design Plan, section 10)
# --------------------------------------------------------------

# Release 1.1 less 10%, kept from release 2.0
[[goal]]
figure = "cell_area_um2"
max    = 662500

[[goal]]
figure = "power_mw"
max    = 72.0

# Outline at 56% utilization and 1.5:1 from release 3.0's synthesis:
# 553,511 um2 of scan-swapped cells grown by the routed trial's 10.72%
# and 1,155,200 um2 of memories give a core of 2,177.28 x 1,451.52 um
# and, with the core margins, a die of 2,196.48 x 1,466.64 um
# (3,221,445 um2).
[[goal]]
figure = "die_area_um2"
max    = 3222000

# Fast-corner hold beyond the 50 ps hold uncertainty, so that a later
# metal-only change can move loads without a hold cell
[[goal]]
figure = "hold_slack_ns"
min    = 0.030

# --------------------------------------------------------------
#  Structure
# --------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# --------------------------------------------------------------
#  Clock domain crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req", "u_ring.ack", "u_ring.reload", "u_tap.request", "u_mbist.done"]
reason = "handshake levels between the core and the ring or the TAP, each through dlu_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold"]
reason = "the holding register stays steady while it is offered and is loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail"]
reason = "fail bits stay steady once a run is done and are captured only after the synchronized done"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset, released through dlu_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n", "trst_n"]
modes  = ["capture", "shift"]
reason = "test mode bypasses the reset synchronizer and the tester holds every reset inactive during shift and capture"

[[crossing]]
scheme = "other"
from   = ["tms", "tdi", "ring_si", "ring_en"]
modes  = ["capture", "shift"]
reason = "the tester holds the ring and TAP inputs steady while the chains shift and capture"

# --------------------------------------------------------------
#  Faults
# --------------------------------------------------------------

[[fault]]
name    = "scan_inputs_swapped"
build   = "python3 tests/cases/faults/swap_scan_inputs.py"
command = "make scan-check"
says    = "chain 3: measured 550, listed 551"

[[fault]]
name    = "error_lines_swapped"
build   = "python3 tests/cases/faults/swap_error_lines.py"
command = "make mbist-check"
says    = "fail 000001000000, expected done 1 fail 000010000000"

[[fault]]
name    = "result_valid_reset_rtl"
patch   = "tests/cases/faults/result_valid_reset.patch"
command = "make reset-check"
says    = "tvalid=x tlast=x"

[[fault]]
name    = "result_valid_reset_netlist"
build   = "python3 tests/cases/faults/hold_result_valid.py"
command = "make reset-check-netlist"
says    = "tvalid=x tlast=x"

# The placed layout is brought up to date first, so that a stage
# rebuilt by the check cannot undo the damage.
[[fault]]
name    = "lockup_latch_bypassed"
build   = "make THREADS=4 place && python3 tests/cases/faults/bypass_lockup.py"
command = "make THREADS=4 check-floorplan"
says    = "without a lockup latch"

[[fault]]
name    = "slow_view_arc"
build   = "python3 tests/cases/faults/slow_view_arc.py"
command = "make check-views"
says    = "FAIL check-views: func slow_1p08V_125C m_axis_tvalid late arrival"

# The routed layout is brought up to date first, so that a stage
# rebuilt by the check cannot undo the damage.
[[fault]]
name    = "lockup_latch_skipped_routed"
build   = "make THREADS=4 final && python3 tests/cases/faults/skip_lockup_routed.py"
command = "make THREADS=4 chain-crossings"
says    = "FAIL chain 0 scan_lockup"

[[fault]]
name    = "read_every_cycle"
patch   = "tests/cases/faults/read_every_cycle.patch"
fails   = "bench"

# CONFIG from the core's current copy at reservation in place of the
# detection's own
[[fault]]
name  = "config_current_copy"
patch = "tests/cases/faults/config_current_copy.patch"
fails = "bench"

# The memory BIST request seen one cycle late, so that a header offered
# in cycle R + 2 is taken and the grant follows one cycle late
[[fault]]
name  = "mbist_grant_late"
patch = "tests/cases/faults/mbist_grant_late.patch"
fails = "bench"

# The newest complete result in the queue aborted at the grant
[[fault]]
name  = "abort_kept_result"
patch = "tests/cases/faults/abort_kept_result.patch"
fails = "bench"

# The oldest result in the queue aborted at the grant though complete,
# so that complete swept results behind it keep their values
[[fault]]
name  = "abort_queue_head"
patch = "tests/cases/faults/abort_queue_head.patch"
fails = "bench"

# A second memory BIST run from a request that rose during the first
[[fault]]
name  = "mbist_second_run"
patch = "tests/cases/faults/mbist_second_run.patch"
fails = "bench"

# The run started at the grant, ahead of its ABORTED results
[[fault]]
name  = "mbist_start_early"
patch = "tests/cases/faults/mbist_start_early.patch"
fails = "bench"

# A scale-factor stall of 21 cycles after the header
[[fault]]
name  = "factor_stall_long"
patch = "tests/cases/faults/factor_stall_long.patch"
fails = "bench"

# A header taken at a full store between the request and the grant
[[fault]]
name  = "header_at_full_store"
patch = "tests/cases/faults/header_at_full_store.patch"
fails = "bench"

# A complete LENGTH result in the queue aborted at the grant
[[fault]]
name  = "abort_length_result"
patch = "tests/cases/faults/abort_length_result.patch"
fails = "bench"

# The request's synchronizer released with rst_n, so the grant after it is K + 4
[[fault]]
name  = "request_sync_port_reset"
patch = "tests/cases/faults/request_sync_port_reset.patch"
fails = "bench"

# trst_n resets the TAP controller to Run-Test/Idle
[[fault]]
name  = "tap_reset_idle"
patch = "tests/cases/faults/tap_reset_idle.patch"
fails = "bench"

# A one-flop request synchronizer, so that every grant comes a cycle early
[[fault]]
name  = "request_sync_one_stage"
patch = "tests/cases/faults/request_sync_one_stage.patch"
fails = "bench"

[[fault]]
name    = "gates_on_test_mode"
build   = "python3 tests/cases/faults/gates_on_test_mode.py"
command = "make scan-check"
says    = "u_result.m_axis_tdata kept 0 of 64 bits"
