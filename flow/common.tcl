# ==============================================================
#  common.tcl   Design loading and stage hand-off
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

set flow_dir    $env(FLOW_DIR)
set design_top  $env(DESIGN_TOP)
set sdc_file    $env(SDC_FILE)

proc read_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_liberty $::cell_lib_slow
    read_liberty $::sram_lib_slow
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc load_stage {stage} {
    read_libraries
    read_db $::flow_dir/$stage.odb
    read_constraints
}

# The kit's cells sit on 0.48 um columns and 0.42 um rows of
# Metal1 to Metal5, not on the pitches that the technology LEF gives.
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $::site_width -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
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
