# ==============================================================
#  eco.tcl   ECO stage: sign-off repair of the routed layout
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join $block_dir eco.tcl]

set report_dir $flow_dir/reports/eco
set work_dir   $flow_dir/eco
set sdc_dir    [file dirname $sdc_file]
file mkdir $report_dir $work_dir

# --------------------------------------------------------------
#  Layout and libraries
# --------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach corner $eco_corners {
    read_liberty [set cell_lib_$corner]
    read_liberty [set sram_lib_$corner]
}
read_db $flow_dir/route.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------
#  Parasitics as sign-off extracts them
# --------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# The cut resistances are changed for the extraction alone, so that
# the saved database keeps the technology as it was read.
proc extract_corners {name} {
    set tech [ord::get_db_tech]
    set kept {}
    dict for {layer ohms} $::eco_cut_resistance {
        set cut [$tech findLayer $layer]
        dict set kept $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $::eco_rules
    dict for {layer ohms} $kept { [$tech findLayer $layer] setResistance $ohms }

    set typical $::work_dir/$name.spef
    write_spef $typical
    foreach corner $::eco_corners {
        set scaled $::work_dir/${name}_$corner.spef
        scale_capacitance $typical $scaled [dict get $::eco_capacitance $corner]
        read_spef -name $corner $scaled
        file delete $scaled
    }
    return $typical
}

proc scale_capacitance {source target factor} {
    set input  [open $source]
    set output [open $target w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * $factor}] $unit"
            set found 1
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {!$found} { error "eco: no *C_UNIT line in $source" }
}

extract_corners route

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
#  Figures before
# --------------------------------------------------------------

# Worst setup and hold slack and the slew, capacitance and fanout
# violations of each scene
proc scene_figures {} {
    set figures {}
    foreach mode $::eco_modes {
        foreach corner $::eco_corners {
            set scene ${mode}_$corner
            set counts {}
            foreach kind {max_slew max_capacitance max_fanout} {
                with_output_to_variable text { report_check_types -$kind -violators -scenes $scene }
                lappend counts [regexp -all {\(VIOLATED\)} $text]
            }
            dict set figures $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] {*}$counts]
        }
    }
    return $figures
}

set before [scene_figures]

set needed {}
dict for {scene figures} $before {
    lassign $figures setup hold slew capacitance fanout
    if {$setup < $eco_setup_margin} { dict set needed setup 1 }
    if {$hold < $eco_hold_margin}   { dict set needed hold 1 }
    if {$slew}        { dict set needed slew 1 }
    if {$capacitance} { dict set needed capacitance 1 }
    if {$fanout}      { dict set needed fanout 1 }
}
set repairs [lmap kind $eco_repairs { expr {[dict exists $needed $kind] ? $kind : [continue]} }]
set refused [lmap kind [dict keys $needed] { expr {$kind in $eco_repairs ? [continue] : $kind} }]

# --------------------------------------------------------------
#  Repair
# --------------------------------------------------------------

# Cells by master and place, nets by the pins they join
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    set nets  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    list $cells $nets
}

set added   0
set resized 0
set touched {}
set drc     0

if {![llength $repairs]} {
    puts "eco: nothing to repair"
} else {
    puts "eco: repairing [join $repairs {, }]"
    set block [ord::get_db_block]
    lassign [layout_snapshot] cells_before nets_before

    remove_fillers
    global_route -start_incremental

    if {[llength [lsearch -all -inline -regexp $repairs {^(slew|capacitance|fanout)$}]]} {
        repair_design
    }
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
    }
    restore_scan_links $flow_dir/scan_chains.txt $fanout_limit $scan_room_buffer $scan_room_slack
    if {"hold" in $repairs} {
        repair_timing -hold -hold_margin $eco_hold_margin
        fold_scan_links $flow_dir/scan_chains.txt $scan_link_depth $scan_hold_cell $eco_hold_margin $fanout_limit \
            $scan_room_buffer $scan_room_slack
    }

    # Only new and resized cells are legalized: every other cell is
    # locked where it stands and released afterwards.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Nets whose pins changed, or whose cells were resized or moved,
    # lose their wires and are routed again.
    lassign [layout_snapshot] cells_after nets_after
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name]} {
            incr added
        } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
            incr resized
        }
    }
    dict for {name pins} $nets_after {
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            set cell [lindex $pin 0]
            if {!$changed && [dict get $cells_before $cell] ne [dict get $cells_after $cell]} { set changed 1 }
        }
        if {$changed} { lappend touched [$block findNet $name] }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $report_dir/drc.rpt -droute_time_limit $route_time_limit
    set handle [open $report_dir/drc.rpt]
    set drc [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    check_antennas -report_file $report_dir/antenna.rpt
}

# --------------------------------------------------------------
#  Figures after
# --------------------------------------------------------------

if {[llength $repairs]} {
    set typical [extract_corners eco]
    set after [scene_figures]
} else {
    set typical $work_dir/route.spef
    set after $before
}

foreach {kind check} {setup max hold min} {
    set report [open $report_dir/$kind.rpt w]
    close $report
    foreach scene [dict keys $after] {
        report_checks -path_delay $check -scenes $scene -group_path_count 5 -digits 3 >> $report_dir/$kind.rpt
    }
}

set summary [open $report_dir/summary.txt w]
if {[llength $repairs]} {
    puts $summary "eco: repaired [join $repairs {, }]; $added cells added, $resized resized, [llength $touched] nets routed again, $drc routing violations"
} else {
    puts $summary "eco: nothing to repair, layout unchanged"
}
if {[llength $refused]} {
    puts $summary "eco: not allowed to repair [join $refused {, }]"
}
puts $summary [format "%-8s %-6s  %-17s  %-17s  %-11s  %-11s  %-11s" mode corner "setup (ns)" "hold (ns)" slew capacitance fanout]
puts $summary [format "%-8s %-6s  %8s %8s  %8s %8s  %5s %5s  %5s %5s  %5s %5s" "" "" before after before after before after before after before after]
foreach mode $eco_modes {
    foreach corner $eco_corners {
        set scene ${mode}_$corner
        lassign [dict get $before $scene] setup_before hold_before slew_before cap_before fanout_before
        lassign [dict get $after $scene]  setup_after hold_after slew_after cap_after fanout_after
        puts $summary [format "%-8s %-6s  %8.3f %8.3f  %8.3f %8.3f  %5d %5d  %5d %5d  %5d %5d" $mode $corner \
            $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after \
            $cap_before $cap_after $fanout_before $fanout_after]
    }
}
close $summary

# --------------------------------------------------------------
#  Save
# --------------------------------------------------------------

save_stage eco
foreach kind {odb def v} {
    file copy -force $flow_dir/eco.$kind $flow_dir/final.$kind
}
file copy -force $typical $flow_dir/eco.spef
file copy -force $typical $flow_dir/final.spef
