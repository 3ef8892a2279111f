# ==============================================================
#  dlu_eco1.toml   Sign-off of ECO 1 on the DLU release 1.0
# ==============================================================

include  = "signoff/dlu.limits.toml"
design   = "eco/result_sequence/design.json"
patience = 3

[files]
synth = "build/eco1/flow/synth.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

# --------------------------------------------------------------
#  Frozen layout
# --------------------------------------------------------------

# The ECO starts from release 1.0's routed layout after its own ECO
# stage, the database that its GDS is streamed from.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_result.sequence_number*",
          "_71088_", "_71089_", "_71090_", "_71091_", "_71234_", "_71235_", "_71236_", "_71237_",
          "_71384_", "_71385_", "_71386_", "_71387_", "_71519_", "_71520_", "_71521_", "_71522_"]
reason = "the four sequence_number flops are new sinks on leaves of the clk tree, and the 16 gates that loaded 0 into record bits 63:60 (8 sg13g2_and2_1, 8 sg13g2_nor2b_1) drive nothing once those bits load the sequence number, so they are removed as dead logic"

# --------------------------------------------------------------
#  Targets
# --------------------------------------------------------------

# Bounds from the patch, before the first ECO run. The cones of the
# 20 changed registers (sequence_number[3:0] and record[0..3][63:60])
# in the resynthesized netlist hold 178 cells: 21 buffers, which the
# import passes through, 1 tie, which matches the records' own, 13
# gates equal to release gates and 143 new gates. With the 4 new
# flops the import adds 147 cells. Clock and scan add none, since the
# flops hang on existing leaves and all links stay in the clk domain.
# Repair is allowed 28 more: two delay cells on each of the 8 new
# scan links, and a buffer for each of the 5 loads that land on a
# signal whose nets are all at the fanout limit, with 7 to spare.
[[goal]]
figure = "cells_added"
max    = 175

# The 16 old next-state gates of record bits 63:60 (8 sg13g2_and2_1,
# 8 sg13g2_nor2b_1) drive nothing else, and 4 link buffers may be
# folded away by hold repair.
[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

# The import changes the pins of 279 nets (143 new, 136 release nets
# that gain or lose a load) and removes the 16 old next-state nets.
# Clock, scan enable and reset leaves take up to 4 each, and the 4
# chain insertions change 8 links. Repair is allowed 30 nets (a new
# and a split net for each buffer), and the router 10% of the rest
# for neighbours that it moves.
[[goal]]
figure = "nets_rerouted"
max    = 380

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
model = ["build/eco1/src/tb/sram_model.sv"]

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

# Five TopMetal2 taps per rail from the chip grid: the core centre and
# each quadrant centre, on the straps that flow/pdn.tcl places there
sources.VDD = [["TopMetal2", 1135.200, 739.360], ["TopMetal2", 572.400, 361.360], ["TopMetal2", 1698.000, 361.360], ["TopMetal2", 572.400, 1117.360], ["TopMetal2", 1698.000, 1117.360]]
sources.VSS = [["TopMetal2", 1135.200, 777.160], ["TopMetal2", 572.400, 399.160], ["TopMetal2", 1698.000, 399.160], ["TopMetal2", 572.400, 1155.160], ["TopMetal2", 1698.000, 1155.160]]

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
name    = "abstract_pin_moved"
build   = "python3 tests/cases/faults/move_abstract_pin.py"
command = "make eco1-compare-abstract"
says    = "FAIL compare-abstract: pin m_axis_tvalid lacks Metal3"
