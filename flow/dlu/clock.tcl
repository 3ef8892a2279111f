# ==============================================================
#  clock.tcl   DLU clock tree settings and memory clock branch
# ==============================================================

# --------------------------------------------------------------
#  Tree settings
# --------------------------------------------------------------

set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer    sg13g2_buf_16
set cts_cluster_size   8
set cts_max_skew       0.15
set cts_max_slew       0.15
set sram_clock_pins    {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_clock_buffer  sg13g2_buf_8
set sram_clock_delay   sg13g2_dlygate4sd3_1
set sram_clock_fine_delay sg13g2_buf_16
set sram_clock_lead    {0.8 1.0}

# --------------------------------------------------------------
#  Memory clock pins off the register tree
# --------------------------------------------------------------

# The memories take their clock from a branch of their own that is
# balanced about 0.9 ns ahead of the registers, which covers their
# input hold and gives their read path the time.
proc memory_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::macro_pattern [[$inst getMaster] getName]]} { lappend macros $inst }
    }
    return $macros
}

proc detach_memory_clocks {} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    foreach inst [memory_instances] {
        foreach pin $::sram_clock_pins {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne $clock_net} { error "[$inst getName]/$pin is not on clk" }
            $iterm disconnect
        }
    }
}

# --------------------------------------------------------------
#  Memory clock branch
# --------------------------------------------------------------

# One buffer beside each memory drives its four clock pins. A buffer
# in the spine at the height of each group drives its four memories,
# and a root buffer at the clock pin drives the three.
proc add_clock_buffer {name master input_net x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net   [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc pin_centre {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Memory 4s + b is bank b of group s, as in the floorplan.
proc build_memory_branch {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set clock_net [[$block findBTerm clk] getNet]
    set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
    set clock_box [$clock_pin getBBox]
    set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
    set root_y [expr {[$clock_box yMax] / double($dbu) + 10.0}]
    set root_net [add_clock_buffer sram_clock_root $::cts_root_buffer $clock_net $root_x $root_y]

    set groups {}
    foreach inst [memory_instances] {
        set numbers [regexp -all -inline {\d+} [$inst getName]]
        set group [expr {[llength $numbers] == 1 ? [lindex $numbers 0] / 4 : [lindex $numbers 0]}]
        dict lappend groups $group $inst
    }

    set sram_pins {}
    dict for {group members} $groups {
        set ys {}
        foreach inst $members { lappend ys [expr {[[$inst getBBox] yMin] / double($dbu)}] }
        set group_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        set group_net [add_clock_buffer sram_clock_group_$group $::cts_root_buffer $root_net $root_x $group_y]
        foreach inst $members {
            set pins [lmap pin $::sram_clock_pins { $inst findITerm $pin }]
            lassign [pin_centre [lindex $pins 0]] x y
            set box [$inst getBBox]
            set y [expr {$y < ([$box yMin] + [$box yMax]) / 2.0 / $dbu ? [$box yMin] / double($dbu) - 4.0 : [$box yMax] / double($dbu) + 1.0}]
            set name sram_clock_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]
            set net [add_clock_buffer $name $::sram_clock_buffer $group_net $x $y]
            foreach iterm $pins {
                $iterm connect $net
                lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    list $root_net $root_x $root_y $sram_pins
}

# --------------------------------------------------------------
#  Branch lead
# --------------------------------------------------------------

# The memory branch is set to lead the registers by the wanted time
# at the slow corner. Delay cells go in at its root while it leads by
# too much.
proc balance_memory_branch {root_net root_x root_y sram_pins} {
    set register_pins [register_clock_pins clk]
    lassign $::sram_clock_lead lead_min lead_max
    for {set step 0} {$step < 20} {incr step} {
        set lead [expr {[mean_arrival $register_pins slow] - [mean_arrival $sram_pins slow]}]
        puts [format "cts: memory clock leads the registers by %.3f ns" $lead]
        if {$lead <= $lead_max} break
        set loads [$root_net getITerms]
        set delay_net [add_clock_buffer sram_clock_delay_$step $::sram_clock_delay $root_net $root_x [expr {$root_y + 4.0 * ($step + 1)}]]
        foreach iterm $loads {
            if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $delay_net }
        }
        set root_net $delay_net
        detailed_placement
        estimate_parasitics -placement

        # A delay cell that overshoots the band is swapped for a buffer,
        # whose smaller step ends the loop inside it or above it.
        set lead [expr {[mean_arrival $register_pins slow] - [mean_arrival $sram_pins slow]}]
        if {$lead < $lead_min} {
            set cell [[lindex [$delay_net getITerms] 0] getInst]
            foreach iterm [$delay_net getITerms] { if {[$iterm isOutputSignal]} { set cell [$iterm getInst] } }
            $cell swapMaster [[ord::get_db] findMaster $::sram_clock_fine_delay]
            detailed_placement
            estimate_parasitics -placement
        }
    }
    if {$lead < $lead_min} { puts [format "cts: warning, memory clock leads by only %.3f ns" $lead] }
}
