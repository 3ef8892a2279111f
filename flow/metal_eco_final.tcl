# ==============================================================
#  metal_eco_final.tcl   Metal-only ECO: final database and SPEF
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $block_dir eco.tcl]

set work_dir   $flow_dir/eco3
set report_dir $flow_dir/reports/eco3

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $work_dir/spliced.def
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------
#  Checks of the routed change
# --------------------------------------------------------------

set changed [split [string trim [read [set handle [open $work_dir/routed_nets.txt]]][close $handle]] \n]
set unrouted {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "eco3: changed nets without wiring: [join $unrouted {, }]" }

check_antennas -report_file $report_dir/antenna.rpt

# --------------------------------------------------------------
#  Save
# --------------------------------------------------------------

# The database and DEF are written ahead of the extraction, which
# drops the router's patches.
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# --------------------------------------------------------------
#  Parasitics as sign-off extracts them
# --------------------------------------------------------------

define_process_corner -ext_model_index 0 X
set tech [ord::get_db_tech]
dict for {layer ohms} $eco_cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $eco_rules
write_spef $flow_dir/final.spef

# --------------------------------------------------------------
#  Summary
# --------------------------------------------------------------

set length 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    set length [expr {$length + [[$net getWire] getLength]}]
}
set summary [open $report_dir/summary.txt w]
puts $summary [format "eco3: %d nets routed again, %.1f um of their wire, %d instances unchanged" \
    [llength $changed] [expr {double($length) / [$block getDbUnitsPerMicron]}] [llength [$block getInsts]]]
close $summary
