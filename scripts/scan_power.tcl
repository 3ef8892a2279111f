# ==============================================================
#  scan_power.tcl   Scan shift power and its supply drop
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common.tcl

set layout     $env(CHECK_DEF)
set spef       $env(CHECK_SPEF)
set dump       $env(SCAN_VCD)
set scope      $env(SCAN_VCD_SCOPE)
set sources    $env(POWER_SOURCES)
set functional $env(FUNCTIONAL_MW)
set drop_limit $env(IR_LIMIT_PCT)
set work_dir   $env(SCAN_POWER_DIR)

set failures 0
proc verdict {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

# --------------------------------------------------------------
#  Design at the slow corner in shift mode
# --------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_def $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# --------------------------------------------------------------
#  Activity
# --------------------------------------------------------------

read_vcd -scope $scope $dump

# A pin counts once the dump gave its activity, or on the clock
# network the shift clock of the SDC (25 MHz, as in the bench).
set origins {vcd 0 clock 0}
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [lindex [get_property $pin activity] 2]
        if {[dict exists $origins $origin]} { dict incr origins $origin } else { incr unannotated }
    }
}
set annotated [expr {[dict get $origins vcd] + [dict get $origins clock]}]
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
verdict [expr {$annotated_pct >= 95.0}] scan_activity [format "%d pins from the dump, %d clock pins from the shift clock, %d without (%.1f%% annotated)" \
    [dict get $origins vcd] [dict get $origins clock] $unannotated $annotated_pct]

# --------------------------------------------------------------
#  Power
# --------------------------------------------------------------

report_power -digits 4 > $work_dir/power.rpt
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set scan_mw [expr {1000.0 * $total}]
puts [format "note scan shift: %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
    $scan_mw [expr {1000 * $internal}] [expr {1000 * $switching}] [expr {1000 * $leakage}]]
puts [format "note functional: %.3f mW" $functional]
set heavier [expr {$scan_mw > $functional ? "scan shift" : "functional"}]
verdict [expr {$scan_mw > 0 && $functional > 0}] scan_power \
    [format "scan shift %.3f mW, functional %.3f mW, %s is heavier (ratio %.2f)" $scan_mw $functional $heavier [expr {$scan_mw / $functional}]]

# --------------------------------------------------------------
#  Supply drop at the scan shift power
# --------------------------------------------------------------

# The functional drop is sign-off's own. Here the grid is solved only
# where shift draws more, fed at the same five TopMetal2 points a rail.
set forced [expr {[info exists env(SCAN_POWER_IR)] && $env(SCAN_POWER_IR) eq "always"}]
if {$heavier eq "scan shift" || $forced} {
    set handle [open $cell_lib_slow]
    set header [read $handle 20000]
    close $handle
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> supply]} {
        verdict 0 ir "no nom_voltage in $cell_lib_slow"
        exit 1
    }
    set handle [open $sources]
    set text [read $handle]
    close $handle
    foreach net {VDD VSS} volts [list $supply 0.0] {
        if {![regexp "sources\\.$net = (\[^\\n\]*)" $text -> points]} {
            verdict 0 ir_$net "no sources for $net in $sources"
            continue
        }
        set file $work_dir/$net.vsrc
        set out [open $file w]
        set count 0
        foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
            puts $out "$x, $y, $top2_width, $volts"
            incr count
        }
        close $out
        set voltages $work_dir/$net.voltage.csv
        file delete -force $voltages
        analyze_power_grid -net $net -vsrc $file -voltage_file $voltages
        set drop -1.0
        if {[file readable $voltages]} {
            set handle [open $voltages]
            gets $handle
            while {[gets $handle line] >= 0} {
                set value [lindex [split $line ,] end]
                if {[string is double -strict $value]} { set drop [expr {max($drop, abs($value - $volts))}] }
            }
            close $handle
        }
        if {$drop < 0} {
            verdict 0 ir_$net "no pin voltages written for $net"
            continue
        }
        set pct [expr {100.0 * $drop / $supply}]
        verdict [expr {$count == 5 && $pct <= $drop_limit}] ir_$net \
            [format "%.2f mV worst drop, %.3f%% of %.2f V at %.3f mW from %d sources (limit %.1f%%)" \
                [expr {1000 * $drop}] $pct $supply $scan_mw $count $drop_limit]
    }
} else {
    puts "note ir: not solved, since shift draws less than the functional workload"
}

if {$failures} {
    puts "FAIL scan-power: $failures failed"
    exit 1
}
puts "PASS scan-power"
exit 0
