# ==============================================================
#  handoff.tcl   Timing view, parasitics and abstract of a corner
# ==============================================================

source [file join [file dirname [info script]] common.tcl]

set corner      $env(HANDOFF_CORNER)
set handoff_dir $env(HANDOFF_DIR)
set view_sdc    $env(HANDOFF_SDC)

# One corner per session: with several loaded, the fast view takes
# the slow corner's clock-to-output.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set kind [string toupper [lindex [split $corner _] 0]]
read_liberty $env(CELL_LIB_$kind)
read_liberty $env(SRAM_LIB_$kind)
read_db $flow_dir/final.odb

# --------------------------------------------------------------
#  Parasitics
# --------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/spef/${design_top}_$corner.spef
read_spef $handoff_dir/spef/${design_top}_$corner.spef

# --------------------------------------------------------------
#  Timing view
# --------------------------------------------------------------

# The view's SDC is the functional one without set_driving_cell, so
# that the port driver is not counted into every arc.
set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -library_name ${design_top}_$corner $handoff_dir/lib/${design_top}_$corner.lib

# --------------------------------------------------------------
#  Abstract
# --------------------------------------------------------------

if {$kind eq "TYP"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/lef/$design_top.lef
}
