# ==============================================================
#  handoff.tcl   Timing view of one mode at one corner
# ==============================================================

source [file join [file dirname [info script]] common.tcl]

set mode        $env(HANDOFF_MODE)
set corner      $env(HANDOFF_CORNER)
set handoff_dir $env(HANDOFF_DIR)
set view_sdc    $env(HANDOFF_SDC_DIR)/$mode.sdc

# One corner per session: with several loaded, the fast view takes
# the slow corner's clock-to-output.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set kind [string toupper [lindex [split $corner _] 0]]
read_liberty $env(CELL_LIB_$kind)
read_liberty $env(SRAM_LIB_$kind)
read_def $flow_dir/final.def
read_spef $handoff_dir/spef/${design_top}_$corner.spef

# The view's SDC is the mode's own without set_driving_cell, so that
# the port driver is not counted into every arc.
set ::clock_tree_built 1
read_sdc $view_sdc

set name ${design_top}_${mode}_$corner
write_timing_model -library_name $name $handoff_dir/lib/$name.lib
