# ==============================================================
#  floorplan.tcl   Floorplan stage: outline, scan swap, macros, pins
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_verilog $flow_dir/synth/dlu.v
link_design $design_top
read_constraints

# --------------------------------------------------------------
#  Outline and macros
# --------------------------------------------------------------

source [file join $block_dir floorplan.tcl]

# --------------------------------------------------------------
#  Scan swap
# --------------------------------------------------------------

swap_scan_flops $scan_flop_map

# --------------------------------------------------------------
#  Save
# --------------------------------------------------------------

save_stage floorplan
report_stage floorplan
