# ==============================================================
#  dlu_eco3.toml   Sign-off of release 3.1, the metal-only ECO
#                  on release 3.0
# ==============================================================

include = "signoff/dlu.limits.toml"
design  = "eco/tap_update/design.json"
patience = 3

[files]
synth = "build/eco3/flow/synth.v"
def   = "build/eco3/flow/final.def"
gds   = "build/eco3/flow/final.gds"

# --------------------------------------------------------------
#  Frozen layout
# --------------------------------------------------------------

# The ECO starts from release 3.0's routed layout, the database that
# its GDS is streamed from, and changes wires and vias alone. The
# layers listed hold no wire of a changed net before or after the
# change, nor a cut branch of a tck net, and the clock tree changes
# only where the plan moves the five TAP flops (Gapan-DLU Design Plan,
# section 11.6).
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_6_buf", "spare_19_buf", "u_tap.ir[0]$_DFFE_PN1P_", "u_tap.ir[1]$_DFFE_PN0P_",
          "u_tap.ir[2]$_DFFE_PN0P_", "u_tap.ir[3]$_DFFE_PN0P_", "u_tap.request$_DFFE_PN0P_"]
reason = "the five flops move from the tck leaves onto the falling-edge clock through the spare buffers spare_6_buf and spare_19_buf"
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# --------------------------------------------------------------
#  Targets
# --------------------------------------------------------------

# A metal-only change: spare cells are rewired, nothing else
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The 48 nets routed again, the three tck leaves that lose branches,
# and two hold mends by a spare buffer of three nets each (plan,
# section 11.5)
[[goal]]
figure = "nets_rerouted"
max    = 57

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
model = ["build/eco3/src/tb/sram_model.sv"]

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
#  Goals of release 3.0, unchanged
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

# The request kept through Test-Logic-Reset, as in release 3.0
[[fault]]
name  = "request_kept"
build = "make eco3-sources && patch -p1 -s -d build/eco3/src < eco/tap_update/faults/request_kept.patch"
fails = "bench"

# The request loaded on the rising edge that leaves Update-DR
[[fault]]
name  = "request_rising_edge"
build = "make eco3-sources && patch -p1 -s -d build/eco3/src < eco/tap_update/faults/request_rising_edge.patch"
fails = "bench"

# The request kept through Test-Logic-Reset while test_mode is 1
[[fault]]
name    = "request_clear_test_mode"
build   = "make eco3-sources && patch -p1 -s -d build/eco3/src < eco/tap_update/faults/request_clear_test_mode.patch"
command = "make eco3-tap-check"
says    = "FAIL tap: MBIST_CTRL after Test-Logic-Reset through tms with test_mode 1: 0001, expected 0000"

# Neither trst_n nor Test-Logic-Reset clears the instruction or the
# request while test_mode is 1
[[fault]]
name    = "clears_off_in_test_mode"
build   = "make eco3-sources && patch -p1 -s -d build/eco3/src < eco/tap_update/faults/clears_off_in_test_mode.patch"
command = "make eco3-tap-check"
says    = "FAIL tap: MBIST_CTRL after trst_n with test_mode 1: 0001, expected 0000"

# The clock mux's inputs swapped, so that a change of test_mode at the
# stated tck level is a rising edge of the moved flops' clock
[[fault]]
name    = "clock_mux_swapped"
build   = "make eco3-sources && patch -p1 -s -d build/eco3/src < eco/tap_update/faults/clock_mux_swapped.patch"
command = "make eco3-tap-check"
says    = "FAIL tap: test_mode case 6: 1 to 0 with tck high in Update-DR with bit 1: instruction 1000, request 1, 1 rising edges, expected 1000, 0, 0"

# The instruction and the request hold at every rising edge of tck
# while test_mode is 1, so that only a change of test_mode loads them
[[fault]]
name    = "update_blocked_in_test_mode"
build   = "make eco3-sources && patch -p1 -s -d build/eco3/src < eco/tap_update/faults/update_blocked_in_test_mode.patch"
command = "make eco3-tap-check"
says    = "FAIL tap: MBIST_CTRL loaded with test_mode 1, before Test-Logic-Reset: 3d1a0001, expected ffffffff"

# One moved flop left on its tck leaf in the ECO's connections
[[fault]]
name  = "flop_left_on_tck"
build = "python3 eco/tap_update/faults/flop_on_tck.py"
fails = "equiv"

# A base layer of the ECO's GDS changed
[[fault]]
name    = "base_layer_changed"
build   = "python3 eco/tap_update/faults/change_base_layer.py"
command = "make eco3-gds-layers"
says    = "FAIL gds-layers: base layers changed: Activ.drawing"

# A flop's data input taken from an undriven net, an unknown source
# that the capture mask's table does not name
[[fault]]
name    = "undriven_capture"
build   = "python3 eco/tap_update/faults/undriven_capture.py"
command = "make eco3-capture-mask"
says    = "FAIL capture-mask: source undriven fault_floating is not in scripts/capture_mask_sources.txt"
needs   = ["build/eco3/flow/final.v"]

# scan_en rises 0.05 ns after the first capture edge of the timed
# scan patterns, within that edge's hold window
[[fault]]
name    = "scan_en_in_capture_hold"
build   = "sed -i 's/^SCAN_EN_AFTER_CAPTURE ?=$/SCAN_EN_AFTER_CAPTURE ?= 0.05/' tests/patterns/patterns.mk && grep -q '?= 0.05$' tests/patterns/patterns.mk"
command = "make eco3-pattern-sim THREADS=4 PATTERN_COUNT=3"
says    = "FAIL pattern-sim: slow_1p08V_125C timing-check violations"
needs   = ["build/eco3/flow/final.v", "build/eco3/handoff/sdf/dlu_slow_1p08V_125C.sdf",
           "build/eco3/handoff/sdf/dlu_fast_1p32V_m40C.sdf"]

# The scan link from u_tap.dr[21] into u_tap.ir[1], whose clock comes
# later through the ECO's trunk, without delay in the fast SDF view
[[fault]]
name    = "scan_link_without_delay"
build   = "python3 tests/patterns/faults/cut_scan_link.py --netlist build/eco3/flow/final.v --sdf build/eco3/handoff/sdf/dlu_fast_1p32V_m40C.sdf --flop 'u_tap.ir[1]$_DFFE_PN0P_'"
command = "make eco3-pattern-sim THREADS=4 PATTERN_COUNT=3 PATTERN_CORNERS=fast_1p32V_m40C"
says    = "FAIL pattern-sim: fast_1p32V_m40C mismatches"
needs   = ["build/eco3/flow/final.v", "build/eco3/handoff/sdf/dlu_fast_1p32V_m40C.sdf"]

# Bank 0's rd_data[0] left out of the capture mask
[[fault]]
name    = "capture_mask_short"
build   = "grep -q ' g_bank.0..u_bank.rd_data.0.._DFF_P_ ' build/eco3/handoff/test/dlu_capture_mask.txt && sed -i '/ g_bank.0..u_bank.rd_data.0.._DFF_P_ /d' build/eco3/handoff/test/dlu_capture_mask.txt"
command = "make eco3-pattern-sim THREADS=4 PATTERN_COUNT=3"
says    = "FAIL pattern-sim: slow_1p08V_125C unknown bits outside the mask"
needs   = ["build/eco3/flow/final.v", "build/eco3/handoff/sdf/dlu_slow_1p08V_125C.sdf",
           "build/eco3/handoff/sdf/dlu_fast_1p32V_m40C.sdf"]
