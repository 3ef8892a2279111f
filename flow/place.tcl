# ==============================================================
#  place.tcl   Placement stage with scan stitching
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]

load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------
#  Ports and ties
# --------------------------------------------------------------

buffer_ports
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Timing-driven placement may put an inverter in place of a port's
# buffer, or a pair of inverters ahead of it. The scan output gates join
# scan_en behind its own buffer, so that buffer and the port's net stay
# until the chains are stitched.
set scan_en_net [get_nets [[scan_port_net scan_en] getName]]
set scan_en_buffer [[[lindex [[scan_port_net scan_en] getITerms] 0] getInst] getName]
set_dont_touch [get_cells $scan_en_buffer]
set_dont_touch $scan_en_net

# The scan enable and the core reset get trees of their own after
# stitching, so timing driven placement must not buffer them first.
set scan_en_loads [get_nets [[buffered_input_net scan_en] getName]]
set_dont_touch $scan_en_loads
bypass_reset_inverters $reset_source
set core_reset [get_nets -of_objects [get_pins $reset_source/X]]
set_dont_touch $core_reset

# --------------------------------------------------------------
#  Global placement
# --------------------------------------------------------------

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
unset_dont_touch $scan_en_loads
unset_dont_touch $core_reset

# --------------------------------------------------------------
#  Spare cells
# --------------------------------------------------------------

place_spare_groups $spare_pitch $spare_clearance $spare_reach $spare_cells $spare_ties clk

# --------------------------------------------------------------
#  Scan chains
# --------------------------------------------------------------

stitch_scan_chains $scan_chains [dict values $scan_flop_map] $lockup_latch $scan_out_gate \
    $tie_high $sync_first_stage $flow_dir/scan_chains.txt $scan_port_buffer
remove_unloaded_ties
unset_dont_touch [get_cells $scan_en_buffer]
unset_dont_touch $scan_en_net

# --------------------------------------------------------------
#  Scan enable tree
# --------------------------------------------------------------

build_scan_enable_tree $enable_buffers $fanout_limit $enable_delay_cell $enable_delay_count $enable_slow_roots \
    $enable_port_buffer
estimate_parasitics -placement
repeat_scan_enable_nets $enable_repeat_length
hold_scan_enable_tree

# --------------------------------------------------------------
#  Core reset tree
# --------------------------------------------------------------

build_reset_tree $reset_source $reset_buffers $fanout_limit
global_connect

# The spare flops are wired now, so repair may not change them
set_dont_touch [get_cells spare_*_flop]

# Repair must keep the chain ends as stitched: the output gate, the
# port buffers, the short net between gate and buffer, and the wire
# from each input buffer to its chain's first flop, which the 16x
# buffer drives alone however far the chain starts from its pin.
set_dont_touch [get_cells {scan_out_gate_* scan_in_*_buffer scan_out_*_buffer}]
set_dont_touch [get_nets {scan_out_*_chain scan_in_*_chain}]

# --------------------------------------------------------------
#  Repair and legalization
# --------------------------------------------------------------

estimate_parasitics -placement
repair_design

# --------------------------------------------------------------
#  Memory ties
# --------------------------------------------------------------

# Repair gives nearly every constant pin of a memory a tie cell of its
# own, some 170 a memory. Pins of one value that lie within $tie_span
# um along the edge share one tie up to the fanout limit, and the
# shared nets are kept whole from here on.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set span  [expr {round($tie_span * $dbu)}]
set shared_ties 0

# The memories are listed first, since tie cells go as the loop runs
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}

foreach memory $memories {
    # Input pins driven by a tie cell alone, by kind of tie
    set tied [dict create]
    foreach pin [$memory getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![$pin isInputSignal]} continue
        set ties {}
        foreach other [$net getITerms] {
            set kind [[[$other getInst] getMaster] getName]
            if {[$other isOutputSignal] && [string match sg13g2_tie* $kind]} { lappend ties $kind }
        }
        if {[llength $ties] != 1} continue
        set box [$pin getBBox]
        dict lappend tied [lindex $ties 0] [list [expr {([$box xMin] + [$box xMax]) / 2}] $pin]
    }

    dict for {kind pins} $tied {
        # Runs of pins from west to east
        set runs {}
        set run {}
        foreach pin [lsort -integer -index 0 $pins] {
            set full [expr {[llength $run] == $fanout_limit}]
            set far  [expr {[llength $run] && [lindex $pin 0] - [lindex $run 0 0] > $span}]
            if {$full || $far} {
                lappend runs $run
                set run {}
            }
            lappend run $pin
        }
        lappend runs $run

        foreach run $runs {
            # The run's first tie serves all its pins
            set kept [[lindex $run 0 1] getNet]
            foreach member [lrange $run 1 end] {
                set pin [lindex $member 1]
                set old [$pin getNet]
                if {$old eq $kept} continue
                $pin disconnect
                $pin connect $kept
                if {[llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
                    odb::dbNet_destroy $old
                    incr shared_ties
                }
            }

            # and moves to the run's middle
            set middle [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2}]
            foreach item [$kept getITerms] {
                if {![$item isOutputSignal]} continue
                set tie [$item getInst]
                $tie setLocation [expr {$middle - [[$tie getMaster] getWidth] / 2}] [lindex [$tie getLocation] 1]
            }
            $kept setDoNotTouch 1
        }
    }
}
puts "ties: $shared_ties memory tie cells removed"
repair_timing -setup -setup_margin $setup_margin
restore_scan_links $flow_dir/scan_chains.txt $fanout_limit $scan_room_buffer $scan_room_slack
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage place
