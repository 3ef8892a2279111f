# ==============================================================
#  removal_by_mode.tcl   trst_n removal at tdo by mode order
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common.tcl
source [file join $block_dir eco.tcl]

set layout  $env(CHECK_DEF)
set spef    $env(CHECK_SPEF)
set modes   $env(REMOVAL_MODES)
set sdc_dir [file dirname $sdc_file]

foreach file [list $layout $spef] {
    if {![file readable $file]} {
        puts "FAIL removal-by-mode: $file missing"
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

# Capacitance scaled by corner as in the ECO stage
foreach corner $eco_corners {
    set scaled [file join $env(REMOVAL_DIR) removal_$corner.spef]
    set input  [open $spef]
    set output [open $scaled w]
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * [dict get $eco_capacitance $corner]}] $unit"
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    read_spef -name $corner $scaled
    file delete $scaled
}

# Modes in the order given, as the ECO stage loads them
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    foreach corner $eco_corners {
        define_scene ${mode}_$corner -mode $mode -spef $corner \
            -liberty [list [set cell_lib_$corner] [set sram_lib_$corner]]
    }
}
foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
}

# Removal slack and the clock edge that the port budget counts from
set pin [get_pins {u_tap.tdo$_DFF_PN0_/RESET_B}]
foreach mode $modes {
    foreach corner $eco_corners {
        with_output_to_variable text {report_checks -path_delay min -to $pin -scenes ${mode}_$corner}
        # The test modes hold trst_n steady and take no hold or removal from it
        if {$mode in {shift capture}} {
            if {[regexp {Startpoint: trst_n} $text]} {
                puts "FAIL removal-by-mode: a removal path from trst_n in ${mode}_$corner"
                exit 1
            }
            continue
        }
        if {![regexp {Startpoint: trst_n \(input port clocked by (\S+)\)} $text -> launch]
            || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
            puts "FAIL removal-by-mode: no removal path in ${mode}_$corner"
            exit 1
        }
        puts [format "removal-by-mode: %-24s %-8s %-5s %8.3f ns  trst_n budget from %s" \
            [join $modes ,] $mode $corner $slack $launch]
    }
}
