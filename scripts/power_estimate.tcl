# ==============================================================
#  power_estimate.tcl   Workload power of a layout stage
# ==============================================================

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set stage    $env(POWER_STAGE)
set activity $env(POWER_ACTIVITY)
set scope    $env(POWER_SCOPE)
set spef     $env(POWER_SPEF)
set report   $env(POWER_REPORT)

# --------------------------------------------------------------
#  Design at the slow corner in functional mode
# --------------------------------------------------------------

read_libraries slow
read_db $flow_dir/$stage.odb
source $platform_dir/setRC.tcl

# The SDC propagates the clocks once a tree exists.
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
read_sdc $env(POWER_SDC)

# --------------------------------------------------------------
#  Parasitics
# --------------------------------------------------------------

# The global routes are built again from the stage's placement, because
# guides read back from grt.guide give no parasitics estimate.
switch $stage {
    place - cts {
        set parasitics "placement estimate"
        estimate_parasitics -placement
    }
    grt {
        set parasitics "global-route estimate"
        set_routing_layers -signal $signal_layers -clock $clock_layers
        foreach {layer adjustment} $layer_adjustment {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route
        estimate_parasitics -global_routing
    }
    default {
        set parasitics "extracted, [file tail $spef]"
        read_spef $spef
    }
}

# --------------------------------------------------------------
#  Activity of the RTL workload
# --------------------------------------------------------------

# The SAIF names the RTL's signals, which the flat netlist keeps as
# register instance names (signal, then $ and the register kind) and
# as the names of many nets. Each register's outputs take its signal's
# toggle density and duty, then the driver of every net that keeps an
# RTL name.
set handle [open $activity]
set text [read $handle]
close $handle
set levels [join [lmap name [split $scope /] {string cat "(INSTANCE $name\n"}] ""]
if {[string first "${levels}(NET\n" $text] < 0} {
    puts "Error: $activity holds no nets directly in scope $scope"
    exit 1
}
if {![regexp {\(DURATION (\d+)\)} $text -> duration] || ![regexp {\(TIMESCALE (\d+) (\w+)\)} $text -> scale unit]} {
    puts "Error: $activity has no DURATION or TIMESCALE"
    exit 1
}
set seconds [expr {$duration * $scale * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
set signals [dict create]
foreach {- name t1 toggles} [regexp -all -inline -line {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $text] {
    dict set signals [string map {\\ {}} $name] [list [expr {$toggles / $seconds * 1e-9}] [expr {double($t1) / $duration}]]
}
unset text
if {[dict size $signals] == 0} {
    puts "Error: no nets in $activity"
    exit 1
}

proc annotate {pins values} {
    lassign $values density duty
    set_power_activity -pins $pins -density $density -duty $duty
}

# A one-bit vector of the RTL keeps its index in the trace only.
set registers [lmap cell [all_registers -cells -edge_triggered] {
    if {[string match $macro_pattern [get_property $cell ref_name]]} continue
    set cell
}]
set registers_found 0
foreach register $registers {
    set signal [regsub {\$[^$]*$} [get_full_name $register] {}]
    foreach name [list $signal "$signal\[0\]"] {
        if {![dict exists $signals $name]} continue
        annotate [get_pins -of_objects $register -filter "direction == output"] [dict get $signals $name]
        incr registers_found
        break
    }
}

# The memories' outputs, which the trace holds as ports of the model
set macros [get_cells -quiet -filter "ref_name =~ $macro_pattern" *]
set macro_pins_found 0
foreach pin [get_pins -quiet -of_objects $macros -filter "direction == output"] {
    set name [string map {/ .} [get_full_name $pin]]
    if {![dict exists $signals $name]} continue
    annotate $pin [dict get $signals $name]
    incr macro_pins_found
}

set nets_found 0
dict for {name values} $signals {
    set net [get_nets -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if {$net eq ""} continue
    incr nets_found
    set port [get_ports -quiet -filter "direction == input" [get_full_name $net]]
    if {$port ne ""} {
        lassign $values density duty
        set_power_activity -input_ports $port -density $density -duty $duty
        continue
    }
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[lindex [get_property $pin activity] 2] ne "user"} { lappend drivers $pin }
    }
    if {[llength $drivers]} { annotate $drivers $values }
}

# --------------------------------------------------------------
#  Annotation summary
# --------------------------------------------------------------

# Pins of cells by the origin of their activity: user is the trace,
# clock the SDC's clocks, propagated what the timer derives through
# the cells' functions from the annotated pins.
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin direction] ne "output"} continue
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
set outputs 0
dict for {origin count} $origins { incr outputs $count }
set traced [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]

# --------------------------------------------------------------
#  Report
# --------------------------------------------------------------

file mkdir [file dirname $report]
set out [open $report w]
puts $out "stage        $stage"
puts $out "corner       slow_1p08V_125C"
puts $out "constraints  $env(POWER_SDC)"
puts $out "clocks       [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $out "parasitics   $parasitics"
puts $out [format "activity     %s, scope %s, %.3f us" [file tail $activity] $scope [expr {$seconds * 1e6}]]
puts $out [format "registers    %d of %d from the trace" $registers_found [llength $registers]]
puts $out [format "memories     %d output pins from the trace" $macro_pins_found]
puts $out [format "nets         %d of %d trace names found in the netlist" $nets_found [dict size $signals]]
puts $out [format "outputs      %d of %d cell outputs from the trace (%.1f%%)" $traced $outputs [expr {100.0 * $traced / max(1, $outputs)}]]
dict for {origin count} $origins {
    puts $out [format "             %-11s %7d  %5.1f%%" $origin $count [expr {100.0 * $count / $outputs}]]
}
puts $out ""
puts $out "Cell outputs without a value from the trace take the activity that the"
puts $out "timer propagates through each cell's function from the annotated pins."
puts $out "Clock nets follow the SDC's clocks and tie outputs are constant."
puts $out ""
close $out
report_power -digits 4 >> $report

lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set out [open $report a]
puts $out ""
puts $out [format "total        %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
    [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
close $out
puts [format "power_estimate: %s %.3f mW, %.1f%% of cell outputs from the trace" $stage [expr {1e3 * $total}] \
    [expr {100.0 * $traced / max(1, $outputs)}]]
