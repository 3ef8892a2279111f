# ==============================================================
#  eco_timing.tcl   Slack by mode and corner, worst paths
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common.tcl
source [file join $block_dir eco.tcl]

set layout     $env(CHECK_DEF)
set spef       $env(CHECK_SPEF)
set report_dir $env(TIMING_DIR)
set sdc_dir    [file dirname $sdc_file]
file mkdir $report_dir

foreach file [list $layout $spef] {
    if {![file readable $file]} {
        puts "FAIL eco-timing: $file missing"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach corner $eco_corners {
    read_liberty [set cell_lib_$corner]
    read_liberty [set sram_lib_$corner]
}
read_def $layout

# Pin moves of a connection table, applied to the start layout so that
# it can be timed with the change before the change is routed
if {[info exists env(ECO_CONNECT)] && $env(ECO_CONNECT) ne ""} {
    set block [ord::get_db_block]
    proc eco_connect {name pin net_name} {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { error "eco-timing: no instance $name" }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
        $iterm connect $net
    }
    source $env(ECO_CONNECT)
}

# --------------------------------------------------------------
#  Parasitics by corner
# --------------------------------------------------------------

# The nominal SPEF's capacitance is scaled as sign-off scales it
foreach corner $eco_corners {
    set scaled $report_dir/$corner.spef
    set input  [open $spef]
    set output [open $scaled w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * [dict get $eco_capacitance $corner]}] $unit"
            set found 1
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {!$found} {
        puts "FAIL eco-timing: no *C_UNIT line in $spef"
        exit 1
    }
    read_spef -name $corner $scaled
    file delete $scaled
}

# --------------------------------------------------------------
#  Modes and scenes
# --------------------------------------------------------------

set ::clock_tree_built 1
foreach mode $eco_modes {
    set_mode $mode
    foreach corner $eco_corners {
        define_scene ${mode}_$corner -mode $mode -spef $corner \
            -liberty [list [set cell_lib_$corner] [set sram_lib_$corner]]
    }
}
foreach mode $eco_modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
}

# --------------------------------------------------------------
#  Reports
# --------------------------------------------------------------

set summary [open $report_dir/slack.txt w]
puts $summary [format "%-8s %-6s %10s %10s" mode corner setup_ns hold_ns]
foreach mode $eco_modes {
    foreach corner $eco_corners {
        set scene ${mode}_$corner
        puts $summary [format "%-8s %-6s %10.3f %10.3f" $mode $corner \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
close $summary

# Ten worst paths over every scene, by kind, one an endpoint
foreach {kind check} {setup max hold min} {
    set rows {}
    foreach mode $eco_modes {
        foreach corner $eco_corners {
            set scene ${mode}_$corner
            foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 10 \
                              -endpoint_path_count 1 -sort_by_slack] {
                lappend rows [list [get_property $path slack] $mode $corner \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    set report [open $report_dir/${kind}_worst.txt w]
    puts $report [format "%9s  %-8s %-6s  %s" slack_ns mode corner "startpoint -> endpoint"]
    set seen {}
    foreach row [lsort -real -index 0 $rows] {
        lassign $row slack mode corner from to
        if {[dict exists $seen $to]} continue
        dict set seen $to 1
        puts $report [format "%9.3f  %-8s %-6s  %s -> %s" $slack $mode $corner $from $to]
        if {[dict size $seen] == 10} break
    }
    close $report
}
# Slack at the pins that a change touches, worst over the scenes
if {[info exists env(TIMING_PINS)] && $env(TIMING_PINS) ne ""} {
    set report [open $report_dir/pins.txt w]
    puts $report [format "%-36s %9s %-14s %9s %-14s" pin setup_ns scene hold_ns scene]
    foreach name $env(TIMING_PINS) {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "FAIL eco-timing: no pin $name"
            exit 1
        }
        set worst {max {} min {}}
        foreach mode $eco_modes {
            foreach corner $eco_corners {
                foreach check {max min} {
                    set path [find_timing_paths -path_delay $check -to $pin -scenes ${mode}_$corner]
                    if {$path eq ""} continue
                    set slack [get_property $path slack]
                    if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
                        dict set worst $check [list $slack ${mode}_$corner]
                    }
                }
            }
        }
        lassign [dict get $worst max] setup setup_scene
        lassign [dict get $worst min] hold hold_scene
        puts $report [format "%-36s %9.3f %-14s %9.3f %-14s" $name $setup $setup_scene $hold $hold_scene]
    }
    close $report
}
# Whole paths with their clocks at the pins that a change moves, at
# the scene where each is worst
if {[info exists env(TIMING_DETAIL)] && $env(TIMING_DETAIL) ne ""} {
    set report [open $report_dir/detail.txt w]
    close $report
    foreach name $env(TIMING_DETAIL) {
        foreach check {max min} {
            set worst ""
            foreach mode $eco_modes {
                foreach corner $eco_corners {
                    set path [find_timing_paths -path_delay $check -to [get_pins $name] -scenes ${mode}_$corner]
                    if {$path eq ""} continue
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack ${mode}_$corner] }
                }
            }
            if {$worst eq ""} continue
            report_checks -path_delay $check -to [get_pins $name] -scenes [lindex $worst 1] \
                -format full_clock_expanded -fields {slew cap} -digits 3 >> $report_dir/detail.txt
        }
    }
}

# Worst slack of the paths that start at the listed registers
if {[info exists env(TIMING_FROM)] && $env(TIMING_FROM) ne ""} {
    set report [open $report_dir/from.txt w]
    puts $report [format "%-36s %9s %-14s %9s %-14s" register setup_ns scene hold_ns scene]
    foreach name $env(TIMING_FROM) {
        set worst {max {} min {}}
        foreach mode $eco_modes {
            foreach corner $eco_corners {
                foreach check {max min} {
                    set path [lindex [find_timing_paths -path_delay $check -from [get_cells $name] -scenes ${mode}_$corner \
                                          -sort_by_slack] 0]
                    if {$path eq ""} continue
                    set slack [get_property $path slack]
                    if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
                        dict set worst $check [list $slack ${mode}_$corner]
                    }
                }
            }
        }
        lassign [dict get $worst max] setup setup_scene
        lassign [dict get $worst min] hold hold_scene
        puts $report [format "%-36s %9.3f %-14s %9.3f %-14s" $name $setup $setup_scene $hold $hold_scene]
    }
    close $report
}
puts "PASS eco-timing: [file join $report_dir slack.txt]"
