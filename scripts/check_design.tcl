# ==============================================================
#  check_design.tcl   Constraints and supplies of a placed layout
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common.tcl

set failures 0
proc verdict {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

read_libraries
read_db $flow_dir/place.odb
read_sdc $sdc_file

# --------------------------------------------------------------
#  Constraints
# --------------------------------------------------------------

# An SDC line whose objects match nothing is only a warning to the
# timer; make reads this log and fails on those warnings.
# An endpoint that only a set_max_delay from an unclocked port
# reaches (scan_in outside shift) is reported by check_setup, yet is
# timed: it counts as constrained when a path to it exists.
set unconstrained [with_output_to_variable report "check_setup -verbose -unconstrained_endpoints"]
set loose {}
set bounded 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
        incr bounded
        continue
    }
    lappend loose $name
}
verdict [expr {![llength $loose]}] constrained \
    [expr {[llength $loose] ? [join [lrange $loose 0 5] " | "] : "no unconstrained endpoint ($bounded timed by a delay limit alone)"}]

# --------------------------------------------------------------
#  Supplies
# --------------------------------------------------------------

set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
verdict [expr {![llength $open]}] supply_pins \
    [expr {[llength $open] ? "[llength $open] open, such as [lrange $open 0 3]" : "every supply pin on VDD or VSS"}]

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict $ok grid_$net [expr {$ok ? "connected" : $message}]
}

# --------------------------------------------------------------
#  Placement
# --------------------------------------------------------------

set ok [expr {![catch {check_placement} message]}]
verdict $ok placement [expr {$ok ? "legal" : $message}]

if {$failures} {
    puts "FAIL check_design: $failures failed"
    exit 1
}
puts "PASS check_design"
exit 0
