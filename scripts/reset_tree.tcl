# ==============================================================
#  reset_tree.tcl   Core reset tree depth, slew and delay
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common.tcl

set layout $env(CHECK_DEF)
set spef   $env(CHECK_SPEF)
set limit  $env(RESET_TREE_LIMIT)

foreach file [list $layout $spef $sdc_file] {
    if {![file readable $file]} {
        puts "FAIL reset-tree: $file missing"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_def $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file

# --------------------------------------------------------------
#  Tree
# --------------------------------------------------------------

set source [get_cells -quiet {u_reset_sync.stage2*}]
set bypass [get_cells -quiet {u_reset_sync.u_bypass}]
if {[llength $source] != 1 || [llength $bypass] != 1} {
    puts "FAIL reset-tree: no core reset synchronizer in $layout"
    exit 1
}
set root [get_pins -of_objects $source -filter "direction == output"]

proc arrival {pin} {
    set values {}
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    tcl::mathfunc::max {*}$values
}

# The worst slew on the tree and the pin that sees it
set worst_slew 0.0
set slew_pin ""
proc note_slew {pin} {
    set value [get_property $pin slew_max]
    if {[string is double -strict $value] && $value > $::worst_slew} {
        set ::worst_slew $value
        set ::slew_pin [get_full_name $pin]
    }
}

# Buffers, inverters and the test bypass mux pass the reset on. Every
# other load is a sink, counted with the buffers ahead of it.
set sinks     {}
set buffers   0
note_slew $root
set wide_nets {}
set pending   [list [list $root 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item driver depth
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] > $fanout_limit} { lappend wide_nets [get_full_name $driver] }
    foreach load $loads {
        note_slew $load
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        set passes [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
        if {$passes || [get_full_name $cell] eq [get_full_name $bypass]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            if {$passes} { incr buffers }
            note_slew $output
            lappend pending [list $output [expr {$depth + $passes}]]
        } else {
            lappend sinks [list $load $depth]
        }
    }
}

set root_arrival [arrival $root]
set reset_pins 0
set deepest 0
set farthest ""
set delay 0.0
set untimed 0
foreach item $sinks {
    lassign $item pin depth
    set deepest [expr {max($deepest, $depth)}]
    if {![regexp {^(RESET_B|SET_B)$} [get_property $pin lib_pin_name]]} continue
    incr reset_pins
    set value [arrival $pin]
    if {$value eq "" || $root_arrival eq ""} { incr untimed; continue }
    if {$value - $root_arrival > $delay} {
        set delay [expr {$value - $root_arrival}]
        set farthest [get_full_name $pin]
    }
}

# --------------------------------------------------------------
#  Verdict
# --------------------------------------------------------------

puts [format "reset tree: %d buffers, depth %d, %d sinks of which %d reset pins" \
    $buffers $deepest [llength $sinks] $reset_pins]
puts [format "reset tree: worst slew %.3f ns at %s" $worst_slew $slew_pin]
puts [format "reset tree: delay from stage2 Q %.3f ns to %s" $delay $farthest]

set failures {}
if {!$reset_pins} { lappend failures "no reset pin behind the synchronizer" }
if {$untimed} { lappend failures "$untimed reset pins without an arrival" }
if {[llength $wide_nets]} { lappend failures "[llength $wide_nets] nets over fanout $fanout_limit" }
if {$delay > $limit} { lappend failures [format "delay %.3f ns over %.3f ns" $delay $limit] }
if {[llength $failures]} {
    puts "FAIL reset-tree: [join $failures {, }]"
    exit 1
}
puts "PASS reset-tree: delay within $limit ns on $layout"
exit 0
