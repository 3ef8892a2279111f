# ==============================================================
#  handoff_sdc.tcl   Resolved constraints of one mode
# ==============================================================

source [file join [file dirname [info script]] common.tcl]

set mode        $env(HANDOFF_MODE)
set handoff_dir $env(HANDOFF_DIR)

read_libraries slow
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -digits 4 $handoff_dir/sdc/${design_top}_$mode.sdc
