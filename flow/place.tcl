# ==============================================================
#  place.tcl   Placement stage with scan stitching
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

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

# --------------------------------------------------------------
#  Global placement
# --------------------------------------------------------------

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# --------------------------------------------------------------
#  Scan chains
# --------------------------------------------------------------

stitch_scan_chains $scan_chains [dict values $scan_flop_map] $lockup_latch $scan_out_gate \
    $tie_high $sync_first_stage $flow_dir/scan_chains.txt $scan_port_buffer
remove_unloaded_ties
global_connect
unset_dont_touch [get_cells $scan_en_buffer]
unset_dont_touch $scan_en_net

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
# own, some 170 a memory. Pins of one value that lie within
# $tie_span um along the edge share one tie up to the fanout limit, and
# the shared nets are kept whole from here on.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set shared_ties 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set ties [lmap item [$net getITerms] {
            expr {[$item isOutputSignal] && [string match sg13g2_tie* [[[$item getInst] getMaster] getName]] ? $item : [continue]}
        }]
        if {[llength $ties] != 1} continue
        set box [$iterm getBBox]
        dict lappend pins [[[lindex $ties 0] getInst] getMaster] [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
    dict for {master members} $pins {
        set group {}
        foreach member [concat [lsort -integer -index 0 $members] {{"" ""}}] {
            lassign $member x iterm
            if {[llength $group] && ($x eq "" || [llength $group] == $fanout_limit
                || $x - [lindex $group 0 0] > $tie_span * $dbu)} {
                set keep [[lindex $group 0 1] getNet]
                foreach item [lrange $group 1 end] {
                    set old [[lindex $item 1] getNet]
                    if {$old eq $keep} continue
                    [lindex $item 1] disconnect
                    [lindex $item 1] connect $keep
                    if {[llength [$old getITerms]] == 1} {
                        odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
                        odb::dbNet_destroy $old
                        incr shared_ties
                    }
                }
                set centre [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
                foreach item [$keep getITerms] {
                    if {[$item isOutputSignal]} {
                        set tie [$item getInst]
                        $tie setLocation [expr {$centre - [[$tie getMaster] getWidth] / 2}] [lindex [$tie getLocation] 1]
                    }
                }
                $keep setDoNotTouch 1
                set group {}
            }
            if {$x ne ""} { lappend group $member }
        }
    }
}
puts "ties: $shared_ties memory tie cells removed"
repair_timing -setup -setup_margin $setup_margin
restore_scan_links $flow_dir/scan_chains.txt $fanout_limit
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage place
