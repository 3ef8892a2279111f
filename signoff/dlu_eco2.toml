# ==============================================================
#  dlu_eco2.toml   Sign-off of release 2.2, the metal-only ECO
#                  on release 2.1
# ==============================================================

include = "signoff/dlu.limits.toml"
design  = "eco/config_bit/design.json"
patience = 3

[files]
synth = "build/eco2/flow/synth.v"
def   = "build/eco2/flow/final.def"
gds   = "build/eco2/flow/final.gds"

# --------------------------------------------------------------
#  Frozen layout
# --------------------------------------------------------------

# The ECO starts from release 2.1's routed layout, the database that
# its GDS is streamed from, and changes wires and vias alone. The
# layers listed hold no wire of a changed net before or after the
# change (Gapan-DLU Design Plan, section 9.4).
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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

# The 28 nets whose pins change, and two hold mends by a spare
# buffer of two nets each (plan, section 9.4)
[[goal]]
figure = "nets_rerouted"
max    = 32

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
model = ["build/eco2/src/tb/sram_model.sv"]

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
# product of its enable pins' duties holds, which counts 0.55 mW for the
# twelve macros. Their accesses counted over the same window draw
# 4.24 mW, and the difference is spread evenly over the instances
# (Gapan-DLU Design Plan, section 9.7).
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.31

# Five TopMetal2 taps per rail from the chip grid: the core centre and
# each quadrant centre, on the straps that flow/pdn.tcl places there
sources.VDD = [["TopMetal2", 1086.960, 739.360], ["TopMetal2", 548.280, 361.360], ["TopMetal2", 1625.640, 361.360], ["TopMetal2", 548.280, 1117.360], ["TopMetal2", 1625.640, 1117.360]]
sources.VSS = [["TopMetal2", 1086.960, 701.560], ["TopMetal2", 548.280, 399.160], ["TopMetal2", 1625.640, 399.160], ["TopMetal2", 548.280, 1079.560], ["TopMetal2", 1625.640, 1079.560]]

# --------------------------------------------------------------
#  Goals of release 2.0, unchanged
# --------------------------------------------------------------

# Release 1.1 less 10% (Gapan-DLU Design Plan, section 7)
[[goal]]
figure = "cell_area_um2"
max    = 662500

[[goal]]
figure = "power_mw"
max    = 72.0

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

# CONFIG from the core's current copy at reservation in place of the
# detection's own
[[fault]]
name  = "config_current_copy"
build = "make eco2-sources && patch -p1 -s -d build/eco2/src < eco/config_bit/faults/current_copy.patch"
fails = "bench"

# One record entry's new select left with its data input on the tie
[[fault]]
name  = "config_select_on_tie"
build = "python3 eco/config_bit/faults/select_on_tie.py"
fails = "equiv"

# A base layer of the ECO's GDS changed
[[fault]]
name    = "base_layer_changed"
build   = "python3 eco/config_bit/faults/change_base_layer.py"
command = "make eco2-gds-layers"
says    = "FAIL gds-layers: base layers changed: Activ.drawing"
