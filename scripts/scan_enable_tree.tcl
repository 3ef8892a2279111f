# ==============================================================
#  scan_enable_tree.tcl   scan_en tree size, depth and arrivals
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common.tcl

set layout  $env(CHECK_DEF)
set spef    $env(CHECK_SPEF)
set corner  $env(CHECK_CORNER)
set buffer_limit $env(ENABLE_TREE_BUFFERS)
set level_limit  $env(ENABLE_TREE_LEVELS)
set delay_limit  $env(ENABLE_TREE_DELAY)

foreach file [list $layout $spef $sdc_file] {
    if {![file readable $file]} {
        puts "FAIL scan-enable-tree: $file missing"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set cell_lib_$corner]
read_liberty [set sram_lib_$corner]
read_def $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file

# --------------------------------------------------------------
#  Tree
# --------------------------------------------------------------

set port [get_ports scan_en]
set port_loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
if {[llength $port_loads] != 1} {
    puts "FAIL scan-enable-tree: scan_en drives [llength $port_loads] pins, not its port buffer alone"
    exit 1
}
set port_buffer [get_cells -of_objects $port_loads]
set port_master [get_property $port_buffer ref_name]
if {![string match sg13g2_buf_* $port_master]} {
    puts "FAIL scan-enable-tree: the first cell on scan_en is [get_full_name $port_buffer] ($port_master), not a buffer"
    exit 1
}
puts [format "scan enable tree (%s): first cell %s (%s)" $corner [get_full_name $port_buffer] $port_master]
set root [get_pins -of_objects $port_buffer -filter "direction == output"]

proc arrival {pin kind} {
    set values {}
    foreach property [list arrival_${kind}_rise arrival_${kind}_fall] {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    if {$kind eq "max"} { return [tcl::mathfunc::max {*}$values] }
    tcl::mathfunc::min {*}$values
}

set worst_slew 0.0
set slew_pin ""
proc note_slew {pin} {
    set value [get_property $pin slew_max]
    if {[string is double -strict $value] && $value > $::worst_slew} {
        set ::worst_slew $value
        set ::slew_pin [get_full_name $pin]
    }
}

# Buffers, inverters and delay cells pass the enable on. Every other load is a
# sink, counted with the cells between it and the port buffer.
set sinks     {}
set buffers   0
set wide_nets {}
set pending   [list [list $root 0]]
note_slew $root
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item driver depth
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] > $fanout_limit} { lappend wide_nets [get_full_name $driver] }
    foreach load $loads {
        note_slew $load
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            incr buffers
            lappend pending [list [get_pins -of_objects $cell -filter "direction == output"] [expr {$depth + 1}]]
        } else {
            lappend sinks [list $load $depth]
        }
    }
}

set port_early [arrival $port min]
set port_late  [arrival $port max]
set enable_pins 0
set deepest 0
set earliest ""
set latest ""
set untimed 0
foreach item $sinks {
    lassign $item pin depth
    set deepest [expr {max($deepest, $depth)}]
    if {[get_property $pin lib_pin_name] ne "SCE"} continue
    incr enable_pins
    set early [arrival $pin min]
    set late  [arrival $pin max]
    if {$early eq "" || $late eq "" || $port_early eq "" || $port_late eq ""} { incr untimed; continue }
    set early [expr {$early - $port_early}]
    set late  [expr {$late - $port_late}]
    if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
}

# --------------------------------------------------------------
#  Verdict
# --------------------------------------------------------------

puts [format "scan enable tree (%s): %d buffers behind the port buffer, depth %d, %d sinks of which %d SE pins" \
    $corner $buffers $deepest [llength $sinks] $enable_pins]
puts [format "scan enable tree (%s): worst slew %.3f ns at %s" $corner $worst_slew $slew_pin]
if {$earliest ne "" && $latest ne ""} {
    puts [format "scan enable tree (%s): earliest arrival %.3f ns at %s" $corner {*}$earliest]
    puts [format "scan enable tree (%s): latest arrival %.3f ns at %s" $corner {*}$latest]
}

set failures {}
if {!$enable_pins} { lappend failures "no SE pin behind the port buffer" }
if {$untimed} { lappend failures "$untimed SE pins without an arrival" }
if {[llength $wide_nets]} { lappend failures "[llength $wide_nets] nets over fanout $fanout_limit" }
if {$buffers > $buffer_limit} { lappend failures "$buffers buffers over $buffer_limit" }
if {$deepest > $level_limit} { lappend failures "depth $deepest over $level_limit" }
if {$latest ne "" && [lindex $latest 0] > $delay_limit} {
    lappend failures [format "latest arrival %.3f ns over %.3f ns" [lindex $latest 0] $delay_limit]
}
if {[llength $failures]} {
    puts "FAIL scan-enable-tree ($corner): [join $failures {, }]"
    exit 1
}
puts "PASS scan-enable-tree ($corner): $buffers buffers, depth $deepest, latest within $delay_limit ns on $layout"
exit 0
