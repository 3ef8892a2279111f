# ==============================================================
#  sdf_view.tcl   SDF timing view of one corner
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set corner     $env(SDF_CORNER)
set layout     $env(SDF_DEF)
set spef       $env(SDF_SPEF)
set sdf        $env(SDF_OUT)
set design_top $env(DESIGN_TOP)
set kind       [lindex [split $corner _] 0]

foreach file [list $layout $spef] {
    if {![file readable $file]} {
        puts "FAIL sdf-views: $file missing"
        exit 1
    }
}

# One corner per session, as for the Liberty views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set cell_lib_$kind]
read_liberty [set sram_lib_$kind]
read_def $layout
read_spef $spef

# --------------------------------------------------------------
#  Constraints
# --------------------------------------------------------------

# The shift mode's constraints with test_mode and scan_en left free.
# Case analysis on either would drop the arcs of the unselected mux
# inputs from the file, and the simulation needs every arc.
set sdc_mode        shift
set test_mode_value ""
set scan_en_value   ""
set clk_period      40.0
set ring_period     40.0
set tck_period      40.0
set ::clock_tree_built 1
source $script_dir/../constraints/dlu.sdc

# --------------------------------------------------------------
#  View
# --------------------------------------------------------------

file mkdir [file dirname $sdf]
write_sdf -no_timestamp -digits 4 $sdf
puts "sdf-views: $corner written to $sdf"
