# ==============================================================
#  hold_area.tcl   Hold buffer area against the cell area
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set layout    $env(CHECK_DEF)
set limit_pct $env(HOLD_AREA_LIMIT)
set logs      $env(HOLD_REPAIR_LOGS)
set message   $env(HOLD_REPAIR_MESSAGE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
#  Buffers inserted by the repair steps
# --------------------------------------------------------------

# Hold repair names its buffers hold<N>. Delay cells elsewhere, such
# as those of the memory clock branch, are counted with them.
set cell_area 0.0
set hold_area 0.0
set named 0
set delays 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr named
    } elseif {[string match sg13g2_dlygate* $name]} {
        incr delays
    } else {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
}

# --------------------------------------------------------------
#  Count in the repair logs
# --------------------------------------------------------------

set inserted 0
set missing {}
foreach log $logs {
    if {![file readable $log]} { lappend missing $log; continue }
    set handle [open $log]
    foreach count [regexp -all -inline -line $message [read $handle]] {
        if {[string is integer -strict $count]} { incr inserted $count }
    }
    close $handle
}

set failures 0
proc verdict {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

verdict [expr {![llength $missing] && $named <= $inserted && ($named > 0 || $inserted == 0)}] hold_buffers \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "$named named hold buffers in the layout of $inserted inserted by repair, $delays other delay cells"}]
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
verdict [expr {$cell_area > 0 && $share <= $limit_pct}] hold_area \
    [format "%.1f um2 of %.0f um2 standard-cell area, %.3f%% (limit %s%%)" $hold_area $cell_area $share $limit_pct]

if {$failures} {
    puts "FAIL hold-area: $failures failed on $layout"
    exit 1
}
puts "PASS hold-area: $layout"
exit 0
