# ==============================================================
#  crossing_endpoints.tcl   Crossing endpoints of the shift constraints
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set netlist    $env(ENDPOINT_NETLIST)
set out        $env(ENDPOINT_OUT)
set design_top $env(DESIGN_TOP)
set mode_sdc   $script_dir/../constraints/shift.sdc

if {![file readable $netlist]} {
    puts "FAIL crossing-endpoints: $netlist missing"
    exit 1
}

read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_verilog $netlist
link_design $design_top
read_sdc $mode_sdc

# The shift constraints keep each collection in a variable of its
# own, beside the set_false_path -hold that uses it.
set collections {core_from_ring core_from_tap ring_from_core tap_from_core}

set file [open $out w]
set total 0
foreach name $collections {
    if {![info exists ::$name]} {
        puts "FAIL crossing-endpoints: $mode_sdc sets no $name"
        exit 1
    }
    set pins [set ::$name]
    if {[llength $pins] == 0} {
        puts "FAIL crossing-endpoints: $name holds no pin"
        exit 1
    }
    foreach pin $pins {
        puts $file "$name [get_full_name $pin]"
    }
    puts "crossing-endpoints: $name [llength $pins] pins"
    incr total [llength $pins]
}
close $file
puts "crossing-endpoints: $total pins written to $out"
