# ==============================================================
#  path_classes.tcl   Worst setup path of each path class
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common.tcl

set stage   $env(PATH_STAGE)
set mode    $env(PATH_MODE)
set report  $env(PATH_REPORT)

if {![file readable $flow_dir/$stage.odb]} {
    puts "FAIL path-classes: $flow_dir/$stage.odb missing"
    exit 1
}

# A routed stage is timed with its extracted parasitics and the built
# clock tree, a placed one with placement parasitics and ideal clocks.
set spef [expr {[info exists env(PATH_SPEF)] ? $env(PATH_SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} {
        puts "FAIL path-classes: $spef missing"
        exit 1
    }
    set ::clock_tree_built 1
    load_stage $stage
    read_spef $spef
    set parasitics "extracted parasitics"
} else {
    load_stage $stage
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

# --------------------------------------------------------------
#  Classes
# --------------------------------------------------------------

# Name, mode, start points and end points. An empty side is any
# start or end point of the mode.
proc macros {} { get_cells -quiet -filter "ref_name =~ $::macro_pattern" * }
proc data_pins {pattern} {
    get_pins -quiet -of_objects [get_cells $pattern] -filter "lib_pin_name == D"
}

set classes {
    {"store read pointer to hypothesis positions" func
        {get_cells u_store.read_pointer*} {get_cells u_hyp.position*}}
    {"intake noise scaling to bank write data" func
        {get_cells u_intake.factor_current*} {get_cells {u_intake.wr_data_even* u_intake.wr_data_odd*}}}
    {"crossbar coefficients to inner products" func
        {get_cells g_subframe*.u_xbar.coefficients*} {get_cells g_subframe*.u_interp.inner_product*}}
    {"m_axis_tready to result queue room" func
        {get_ports m_axis_tready} {get_cells u_result.room*}}
    {"m_axis_tready to any register" func
        {get_ports m_axis_tready} {}}
    {"west inputs to registers" func
        {get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}} {}}
    {"registers to east outputs" func
        {} {get_ports m_axis_t*}}
    {"registers to s_axis_tready" func
        {} {get_ports s_axis_tready}}
    {"SRAM read to bank read registers" func
        {macros} {get_cells g_bank*.u_bank.rd_data*}}
    {"SRAM read to registers" func
        {macros} {}}
    {"registers to SRAM inputs" func
        {} {macros}}
    {"running maximum compare and update" func
        {} {data_pins u_peak.peak*}}
    {"TAP state to data register" capture
        {get_cells u_tap.state*} {get_cells u_tap.dr*}}
    {"bank read registers to BIST compare" mbist
        {get_cells g_bank*.u_bank.rd_data*} {get_cells g_bank*.u_bank.bist_error*}}
    {"BIST expect to BIST compare" mbist
        {get_cells u_mbist.bist_expect*} {get_cells g_bank*.u_bank.bist_error*}}
    {"BIST errors to BIST state" mbist
        {get_cells g_bank*.u_bank.bist_error*} {get_cells u_mbist.*}}
    {"BIST to SRAM inputs" mbist
        {get_cells u_mbist.*} {macros}}
}

set out [open $report w]
puts $out "stage $stage, mode $mode, slow corner, $parasitics"
puts $out [format "%-42s %9s  %s" "class" "slack_ns" "start -> end"]

foreach class $classes {
    lassign $class name class_mode from to
    if {$class_mode ne $mode} continue
    set options [list -path_delay max -group_path_count 1]
    if {$from ne ""} { lappend options -from [eval $from] }
    if {$to ne ""}   { lappend options -to [eval $to] }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        puts $out [format "%-42s %9s  %s" $name "none" "no path"]
        puts "FAIL path-classes: no path for '$name'"
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $out [format "%-42s %9.3f  %s -> %s" $name [get_property $path slack] $start $end]
}

# --------------------------------------------------------------
#  Failing endpoints by unit
# --------------------------------------------------------------

set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
array set below {}
array set deep {}
foreach path $failing {
    set end [get_full_name [get_property $path endpoint]]
    set unit [expr {[string match *.* $end] ? [regsub {\[.*} [lindex [split $end .] 0] ""] : "top"}]
    if {![info exists below($unit)]} { set below($unit) 0; set deep($unit) 0 }
    incr below($unit)
    if {[get_property $path slack] < -0.5} { incr deep($unit) }
}
puts $out ""
puts $out [format "%-16s %12s %14s" "unit" "below 0 ns" "below -0.5 ns"]
foreach unit [lsort [array names below]] {
    puts $out [format "%-16s %12d %14d" $unit $below($unit) $deep($unit)]
}
puts $out [format "%-16s %12d %14s" "all" [llength $failing] ""]

# The worst failing path in full
if {[llength $failing]} {
    set worst [lindex [lsort -real -index 0 [lmap path $failing {
        list [get_property $path slack] [get_property $path endpoint]
    }]] 0 1]
    with_output_to_variable text {report_checks -path_delay max -slack_max 0 -to $worst -fields {slew cap fanout} -digits 3}
    puts $out ""
    puts $out [string trim $text]
}

# --------------------------------------------------------------
#  Area and power at this clock
# --------------------------------------------------------------

puts $out ""
foreach command {"report_worst_slack -max" "report_tns" "report_design_area"} {
    with_output_to_variable text $command
    puts $out [string trim $text]
}
if {$mode eq "func"} {
    with_output_to_variable text report_power
    puts $out [string trim $text]
}
close $out
puts "PASS path-classes: $report"
