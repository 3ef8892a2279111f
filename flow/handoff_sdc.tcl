# ==============================================================
#  handoff_sdc.tcl   Resolved constraints of one mode
# ==============================================================

source [file join [file dirname [info script]] common.tcl]

set mode        $env(HANDOFF_MODE)
set handoff_dir $env(HANDOFF_DIR)
set spef        $env(HANDOFF_SPEF)

read_libraries slow
read_def $flow_dir/final.def
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -digits 4 $handoff_dir/sdc/${design_top}_$mode.sdc
