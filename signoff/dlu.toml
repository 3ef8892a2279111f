# ==============================================================
#  dlu.toml   Sign-off configuration of the DLU block
# ==============================================================

include = "signoff/dlu.limits.toml"
design  = "eco/handshake/design.json"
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
model = ["build/src/tb/sram_model.sv"]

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
reason = "the holding register is loaded only while req is 0 and the synchronized acknowledge shows that the core has seen it fall, and the core samples it only on a take, which needs the synchronized request"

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
says    = "chain 3: measured 549, listed 550"

[[fault]]
name    = "error_lines_swapped"
build   = "python3 tests/cases/faults/swap_error_lines.py"
command = "make mbist-check"
says    = "fail 000001000000, expected done 1 fail 000010000000"

[[fault]]
name    = "result_valid_reset_rtl"
build   = "make sources && patch -p1 -s -d build/src < tests/cases/faults/result_valid_reset.patch"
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
build   = "make sources && patch -p1 -s -d build/src < tests/cases/faults/read_every_cycle.patch"
fails   = "bench"

# CONFIG from the core's current copy at reservation in place of the
# detection's own
[[fault]]
name  = "config_current_copy"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/config_current_copy.patch"
fails = "bench"

# The memory BIST request seen one cycle late, so that a header offered
# in cycle R + 2 is taken and the grant follows one cycle late
[[fault]]
name  = "mbist_grant_late"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/mbist_grant_late.patch"
fails = "bench"

# The newest complete result in the queue aborted at the grant
[[fault]]
name  = "abort_kept_result"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/abort_kept_result.patch"
fails = "bench"

# The oldest result in the queue aborted at the grant though complete,
# so that complete swept results behind it keep their values
[[fault]]
name  = "abort_queue_head"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/abort_queue_head.patch"
fails = "bench"

# A second memory BIST run from a request that rose during the first
[[fault]]
name  = "mbist_second_run"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/mbist_second_run.patch"
fails = "bench"

# The run started at the grant, ahead of its ABORTED results
[[fault]]
name  = "mbist_start_early"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/mbist_start_early.patch"
fails = "bench"

# A scale-factor stall of 21 cycles after the header
[[fault]]
name  = "factor_stall_long"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/factor_stall_long.patch"
fails = "bench"

# A header taken at a full store between the request and the grant
[[fault]]
name  = "header_at_full_store"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/header_at_full_store.patch"
fails = "bench"

# A complete LENGTH result in the queue aborted at the grant
[[fault]]
name  = "abort_length_result"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/abort_length_result.patch"
fails = "bench"

# The request's synchronizer released with rst_n, so the grant after it is K + 4
[[fault]]
name  = "request_sync_port_reset"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/request_sync_port_reset.patch"
fails = "bench"

# trst_n resets the TAP controller to Run-Test/Idle
[[fault]]
name  = "tap_reset_idle"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/tap_reset_idle.patch"
fails = "bench"

# A one-flop request synchronizer, so that every grant comes a cycle early
[[fault]]
name  = "request_sync_one_stage"
build = "make sources && patch -p1 -s -d build/src < tests/cases/faults/request_sync_one_stage.patch"
fails = "bench"

[[fault]]
name    = "gates_on_test_mode"
build   = "python3 tests/cases/faults/gates_on_test_mode.py"
command = "make scan-check"
says    = "u_result.m_axis_tdata kept 0 of 64 bits"

# The request kept through Test-Logic-Reset, as in release 3.0
[[fault]]
name  = "request_kept"
build = "make sources && patch -p1 -s -d build/src < eco/tap_update/faults/request_kept.patch"
fails = "bench"

# The request loaded on the rising edge that leaves Update-DR
[[fault]]
name  = "request_rising_edge"
build = "make sources && patch -p1 -s -d build/src < eco/tap_update/faults/request_rising_edge.patch"
fails = "bench"

# The request kept through Test-Logic-Reset while test_mode is 1
[[fault]]
name    = "request_clear_test_mode"
build   = "make sources && patch -p1 -s -d build/src < eco/tap_update/faults/request_clear_test_mode.patch"
command = "make tap-check"
says    = "FAIL tap: MBIST_CTRL after Test-Logic-Reset through tms with test_mode 1: 0001, expected 0000"

# Neither trst_n nor Test-Logic-Reset clears the instruction or the
# request while test_mode is 1
[[fault]]
name    = "clears_off_in_test_mode"
build   = "make sources && patch -p1 -s -d build/src < eco/tap_update/faults/clears_off_in_test_mode.patch"
command = "make tap-check"
says    = "FAIL tap: MBIST_CTRL after trst_n with test_mode 1: 0001, expected 0000"

# The clock mux's inputs swapped, so that a change of test_mode at the
# stated tck level is a rising edge of the falling-edge flops' clock
[[fault]]
name    = "clock_mux_swapped"
build   = "make sources && patch -p1 -s -d build/src < eco/tap_update/faults/clock_mux_swapped.patch"
command = "make tap-check"
says    = "FAIL tap: test_mode case 6: 1 to 0 with tck high in Update-DR with bit 1: instruction 1000, request 1, 1 rising edges, expected 1000, 0, 0"

# The instruction and the request hold at every rising edge of tck
# while test_mode is 1, so that only a change of test_mode loads them
[[fault]]
name    = "update_blocked_in_test_mode"
build   = "make sources && patch -p1 -s -d build/src < eco/tap_update/faults/update_blocked_in_test_mode.patch"
command = "make tap-check"
says    = "FAIL tap: MBIST_CTRL loaded with test_mode 1, before Test-Logic-Reset: 4d1a0001, expected ffffffff"

# A flop's data input taken from an undriven net, an unknown source
# that the capture mask's table does not name
[[fault]]
name    = "undriven_capture"
build   = "python3 eco/tap_update/faults/undriven_capture.py build/flow/final.v"
command = "make capture-mask"
says    = "FAIL capture-mask: source undriven fault_floating is not in scripts/capture_mask_sources.txt"
needs   = ["build/flow/final.v"]

# scan_en rises 0.05 ns after the first capture edge of the timed
# scan patterns, within that edge's hold window
[[fault]]
name    = "scan_en_in_capture_hold"
build   = "sed -i 's/^SCAN_EN_AFTER_CAPTURE ?=$/SCAN_EN_AFTER_CAPTURE ?= 0.05/' tests/patterns/patterns.mk && grep -q '?= 0.05$' tests/patterns/patterns.mk"
command = "make pattern-sim THREADS=4 PATTERN_COUNT=3"
says    = "FAIL pattern-sim: slow_1p08V_125C timing-check violations"
needs   = ["build/flow/final.v", "build/handoff/sdf/dlu_slow_1p08V_125C.sdf", "build/handoff/sdf/dlu_fast_1p32V_m40C.sdf"]

# Bank 0's rd_data[0] left out of the capture mask
[[fault]]
name    = "capture_mask_short"
build   = "grep -q ' g_bank.0..u_bank.rd_data.0.._DFF_P_ ' build/handoff/test/dlu_capture_mask.txt && sed -i '/ g_bank.0..u_bank.rd_data.0.._DFF_P_ /d' build/handoff/test/dlu_capture_mask.txt"
command = "make pattern-sim THREADS=4 PATTERN_COUNT=3"
says    = "FAIL pattern-sim: slow_1p08V_125C unknown bits outside the mask"
needs   = ["build/flow/final.v", "build/handoff/sdf/dlu_slow_1p08V_125C.sdf", "build/handoff/sdf/dlu_fast_1p32V_m40C.sdf"]

# The core's acknowledge cleared by rst_n, as up to release 3.2, so that
# the offer in progress is taken after the release
[[fault]]
name  = "ack_reset_clear"
build = "make sources && patch -p1 -s -d build/src < eco/handshake/faults/ack_reset.patch"
fails = "bench"

# The core's request synchronizer reset to 0, as up to release 3.2, so
# that the acknowledge falls at once after rst_n
[[fault]]
name  = "req_sync_reset_clear"
build = "make sources && patch -p1 -s -d build/src < eco/handshake/faults/req_sync_reset.patch"
fails = "bench"

# The ring's acknowledge synchronizer reset to 0, as up to release 3.2,
# so that a ring reset rewrites the holding register at once
[[fault]]
name  = "ack_sync_reset_clear"
build = "make sources && patch -p1 -s -d build/src < eco/handshake/faults/ack_sync_reset.patch"
fails = "bench"

# IDCODE version 3 in place of 4
[[fault]]
name  = "idcode_version_3"
build = "make sources && patch -p1 -s -d build/src < eco/handshake/faults/idcode_version.patch"
fails = "bench"
