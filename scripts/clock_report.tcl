# ==============================================================
#  clock_report.tcl   Instance count and clock trees of a corner
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common.tcl

set corner  $env(CLOCK_CORNER)
set layout  $env(CHECK_DEF)
set spef    $env(CHECK_SPEF)
set planned $env(PLANNED_INSTANCES)

set failures 0
proc verdict {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

foreach file [list $layout $spef] {
    if {![file readable $file]} {
        puts "FAIL clock-report: $file missing"
        exit 1
    }
}

# One corner per session, as sign-off times the layout.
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
#  Instance count
# --------------------------------------------------------------

set block [ord::get_db_block]
set instances 0
set fill 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} { incr fill; continue }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    incr instances
}
if {$corner eq "slow"} {
    verdict [expr {$instances > 0}] instances [format "%d placed instances without %d fill cells, %.2f times the %d of the plan" \
        $instances $fill [expr {double($instances) / $planned}] $planned]
}

# --------------------------------------------------------------
#  Clock trees
# --------------------------------------------------------------

# The latency of a pin is the mean of its early and late arrival,
# counted from the clock edge that reaches it. A register behind an
# inverting mux (tdo) is reached by the falling edge.
proc latencies {pins clock} {
    set period [get_property [get_clocks $clock] period]
    set values {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        set latency [expr {($early + $late) / 2.0}]
        if {$latency >= $period / 2.0} { set latency [expr {$latency - $period / 2.0}] }
        lappend values $latency
    }
    return $values
}

proc clock_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_* [$inst getName]] || [string match sram_clock_* [$inst getName]]} { incr count }
    }
    return $count
}

set domains [list \
    "clk registers"  clk      [register_clock_pins clk] \
    "clk memories"   clk      [memory_clock_pins] \
    "ring_clk"       ring_clk [register_clock_pins ring_clk] \
    "tck"            tck      [register_clock_pins tck]]

set buffers [clock_buffers]
foreach {domain clock pins} $domains {
    set values [latencies $pins $clock]
    set name [string map {" " _} $domain]
    if {![llength $values]} {
        verdict 0 ${corner}_$name "no clock pin with an arrival"
        continue
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    verdict [expr {$low > 0 && $buffers > 0 && [llength $values] == [llength $pins]}] ${corner}_$name \
        [format "%d sinks, insertion %.3f-%.3f ns (mean %.3f), skew %.0f ps%s" \
            [llength $values] $low $high $mean [expr {1000 * ($high - $low)}] [expr {$buffers ? "" : ", no clock buffers"}]]
}

if {$failures} {
    puts "FAIL clock-report: $failures failed at $corner on $layout"
    exit 1
}
puts "PASS clock-report: $corner on $layout"
exit 0
