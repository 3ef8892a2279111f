# ==============================================================
#  metal_eco_route.tcl   Changed nets routed, all others held
# ==============================================================

source [file join [file dirname [info script]] common.tcl]

set work_dir   $flow_dir/eco3
set report_dir $flow_dir/reports/eco3

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $work_dir/cut.def
source $env(ECO_TABLE)

set block [ord::get_db_block]
set changed [split [string trim [read [set handle [open $work_dir/routed_nets.txt]]][close $handle]] \n]

# --------------------------------------------------------------
#  Held nets
# --------------------------------------------------------------

# The router's incremental mode also moves neighbours and clock
# trunks, and wires of type FIXED do not stop it. Every other net's
# wires and vias are therefore copied into special wiring, which the
# router keeps as an obstacle, and the net is marked special.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

# A net that lost a pin sharing an access strap with a kept one still
# has its wiring, which goes with the routing.
foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# A net without wires, whose pins abut, is only marked. Names read
# from the DEF keep its escapes, which the list does not.
set held 0
set is_changed [dict create]
foreach name $changed { dict set is_changed [string map {\\ {}} $name] 1 }
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $is_changed [string map {\\ {}} [$net getName]]]} continue
    if {[$net getWire] eq "NULL"} {
        $net setSpecial
        continue
    }
    hold_net $net
    incr held
}
set routed [llength [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : 1}}]]
if {$routed != [llength $changed]} { error "eco3: $routed nets to route, [llength $changed] changed" }
puts "eco3: $held nets held as special wiring, $routed to route"

# --------------------------------------------------------------
#  Route
# --------------------------------------------------------------

set layers [join [list [lindex $eco_route_layers 0] [lindex $eco_route_layers end]] -]
set clock_layers $layers
if {[info exists eco_clock_layers]} {
    set clock_layers [join [list [lindex $eco_clock_layers 0] [lindex $eco_clock_layers end]] -]
}
set top_layer [lindex [lsort [list [lindex $eco_route_layers end] [lindex [split $clock_layers -] end]]] end]
set_routing_layers -signal $layers -clock $clock_layers

# The new clock's trunk keeps its neighbours a track away, which
# lowers its coupling and so the slew at its far pins.
if {[info exists eco_clock_rule]} {
    create_ndr -name eco_clock {*}$eco_clock_rule
    foreach name $eco_clock_nets {
        assign_ndr -ndr eco_clock -net $name
    }
}
global_route -allow_congestion
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/drc.rpt -droute_time_limit $route_time_limit

set handle [open $report_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco3: $violations routing violations"

# Only the changed nets' wiring is taken from here, so the held wiring
# is dropped before the DEF is written: some of its boxes cannot be
# written as special paths.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $work_dir/routed.def
