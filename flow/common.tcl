# ==============================================================
#  common.tcl   Design loading and stage hand-off
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

set flow_dir    $env(FLOW_DIR)
set design_top  $env(DESIGN_TOP)
set sdc_file    $env(SDC_FILE)
set block_dir   [file join [file dirname [info script]] $design_top]

# From the clock tree on, both corners are loaded so that hold is
# repaired at the fast one.
proc read_libraries {{corners slow}} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner [set ::cell_lib_$corner]
            read_liberty -corner $corner [set ::sram_lib_$corner]
        }
    } else {
        read_liberty [set ::cell_lib_$corners]
        read_liberty [set ::sram_lib_$corners]
    }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc load_stage {stage {corners slow}} {
    read_libraries $corners
    read_db $::flow_dir/$stage.odb
    read_constraints
}

# The kit's cells sit on 0.48 um columns and 0.42 um rows of
# Metal1 to Metal5, not on the pitches that the technology LEF gives.
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $::site_width -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# Hold into the memories is repaired to a wider margin: their clock
# pins take a larger hold uncertainty during the repair only.
proc repair_hold {} {
    set clock_pins [memory_clock_pins]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin - $::hold_margin}] $clock_pins
    repair_timing -hold -hold_margin $::hold_margin
    unset_clock_uncertainty -hold $clock_pins
}

# Late arrivals are those of the slow corner, early ones those of the
# fast corner, both with the SDC's derates.
proc mean_arrival {pins corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin $property]}] }
    expr {$total / [llength $pins]}
}

proc register_clock_pins {clock} {
    set cells [lsearch -all -inline -not -glob [lmap cell [all_registers -clock $clock -edge_triggered -cells] {
        list [get_property $cell ref_name] $cell
    }] "$::macro_pattern *"]
    get_pins -quiet -of_objects [lmap item $cells {lindex $item 1}] -filter "is_register_clock == 1"
}

proc memory_clock_pins {} {
    set macros [get_cells -quiet -filter "ref_name =~ $::macro_pattern" *]
    get_pins -of_objects $macros -filter "is_clock == 1"
}

proc report_tree {stage} {
    set report_dir $::flow_dir/reports/$stage
    file mkdir $report_dir
    set registers [register_clock_pins clk]
    set memories  [memory_clock_pins]
    set macros [get_cells -quiet -filter "ref_name =~ $::macro_pattern" *]
    set inputs [get_pins -of_objects $macros -filter "direction == input"]
    set report [open $report_dir/tree.txt w]
    foreach corner {slow fast} {
        set register_arrival [mean_arrival $registers $corner]
        set memory_arrival   [mean_arrival $memories $corner]
        puts $report [format "%-5s  clk registers %.3f ns  memories %.3f ns  lead %.3f ns" \
            $corner $register_arrival $memory_arrival [expr {$register_arrival - $memory_arrival}]]
    }
    set memory_hold [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
    puts $report [format "hold slack into the memories %.3f ns" $memory_hold]
    close $report
    report_clock_latency > $report_dir/latency.rpt
    report_clock_skew    > $report_dir/skew.rpt
}

proc save_stage {stage} {
    write_db  $::flow_dir/$stage.odb
    write_def $::flow_dir/$stage.def
    write_verilog $::flow_dir/$stage.v
}

proc report_stage {stage} {
    set report $::flow_dir/reports/$stage
    file mkdir $report
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report/setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $report/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
    report_checks -unconstrained -group_path_count 5 > $report/unconstrained.rpt
    report_design_area > $report/area.rpt
    set summary [open $report/summary.txt w]
    puts $summary "wns        [format %.3f [sta::worst_slack -max]]"
    puts $summary "tns        [format %.3f [sta::total_negative_slack -max]]"
    puts $summary "hold_wns   [format %.3f [sta::worst_slack -min]]"
    close $summary
}
