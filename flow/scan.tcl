# ==============================================================
#  scan.tcl   Scan flop swap, chain stitching and link upkeep
# ==============================================================

# A buffer beside a scan port, between the port's net and the chain,
# as buffer_ports gives the other ports before the chains exist.
proc scan_port_buffer {name master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set port_net [scan_port_net $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[string map {[ _ ] {}} $name]_buffer"]
    set inner_net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_chain"]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $inner_net
    } else {
        [$buffer findITerm X] connect $port_net
        [$buffer findITerm A] connect $inner_net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    return $inner_net
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# The net behind an input port's own buffer. The scan output gates
# join scan_en there, since a gate on the port's net leaves the port
# without a buffer of its own.
proc buffered_input_net {name} {
    set loads  [[scan_port_net $name] getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
        error "port $name has no buffer of its own"
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# --------------------------------------------------------------
#  Swap
# --------------------------------------------------------------

proc swap_scan_flops {flop_map} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [scan_port_net scan_en]
    set count  0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $flop_map $name]} continue
        set master [$db findMaster [dict get $flop_map $name]]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $master $inst_name]
        dict for {pin net} $pins { [$scan_inst findITerm $pin] connect $net }
        [$scan_inst findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped to scan flops"
    return $count
}

# --------------------------------------------------------------
#  Clock domains
# --------------------------------------------------------------

# The root port of a clock pin, followed back through buffers,
# inverters, clock gates and the test-mode side (A1) of clock muxes,
# as the clocks run while the chains shift.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A1 A} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} { set next $term; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# --------------------------------------------------------------
#  Stitch
# --------------------------------------------------------------

# Flops are ordered by domain (TAP, ring, core) so that the slow
# domains form contiguous segments, and within a domain along a
# serpentine over vertical strips. The sequence is cut into chains
# whose lengths differ by at most one.
proc stitch_scan_chains {chain_count scan_masters latch_master gate_master tie_high first_stage_pattern order_file port_buffer} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set die   [$block getDieArea]
    set strip_width [expr {([$die xMax] - [$die xMin]) / double($chain_count)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set root [clock_root [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        set strip [expr {int(($x - [$die xMin]) / $strip_width)}]
        set height [expr {$strip % 2 ? -$y : $y}]
        set rank [lsearch -exact {tck ring_clk clk} $root]
        if {$rank < 0} { set rank 3 }
        lappend flops [list $rank $strip $height $x $inst $root]
    }
    foreach key {3 2 1 0} { set flops [lsort -integer -index $key $flops] }

    # A synchronizer's first stage must not be the last flop of a domain,
    # where it would also drive a lockup latch: trade it with the flop
    # before it.
    for {set index 1} {$index < [llength $flops] - 1} {incr index} {
        set flop [lindex $flops $index]
        if {[lindex $flop 0] == [lindex $flops [expr {$index + 1}] 0]} continue
        if {![string match $first_stage_pattern [[lindex $flop 4] getName]]} continue
        set flops [lreplace $flops [expr {$index - 1}] $index $flop [lindex $flops [expr {$index - 1}]]]
    }

    set total [llength $flops]
    set base  [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]

    set enable [buffered_input_net scan_en]
    set tie_master [$db findMaster [lindex $tie_high 0]]
    set order [open $order_file w]
    set start 0
    set latches 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        set members [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length

        # A chain must not end on a synchronizer's first stage, whose
        # output would then reach a port: trade it with its neighbour.
        set last [lindex $members end 4]
        if {[string match $first_stage_pattern [$last getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        puts $order "chain $chain length $length scan_in\[$chain\] scan_out\[$chain\]"
        set previous [scan_port_buffer "scan_in\[$chain\]" $port_buffer]
        set previous_root ""
        set previous_clock ""
        foreach member $members {
            lassign $member rank strip height x inst root
            if {$previous_root ne "" && $root ne $previous_root} {
                set name "scan_lockup_${chain}_[incr latches]"
                set latch [odb::dbInst_create $block [$db findMaster $latch_master] $name]
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect $previous_clock
                set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
                set tie_net [odb::dbNet_create $block "${name}_reset_b"]
                [$tie findITerm [lindex $tie_high 1]] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                set previous [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $previous
                foreach cell [list $latch $tie] {
                    $cell setLocation {*}[$inst getLocation]
                    $cell setPlacementStatus PLACED
                }
                puts $order "  $name lockup $previous_root -> $root"
            }
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            set previous_root $root
            set previous_clock [[$inst findITerm CLK] getNet]
            puts $order "  [$inst getName] $root"
        }

        # scan_out is 0 outside shift, as in the RTL: the chain end
        # passes an AND gate with scan_en, placed beside the port.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied_net [$port getNet]
        $port disconnect
        remove_dead_drivers $tied_net
        set out_net [scan_port_buffer "scan_out\[$chain\]" $port_buffer]
        set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $enable
        [$gate findITerm X] connect $out_net
        set box [$port getBBox]
        $gate setLocation [$box xMin] [$box yMax]
        $gate setPlacementStatus PLACED
    }
    close $order
    puts "scan: $total flops in $chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}], $latches lockup latches"
}

# The cells that drove a scan output low before stitching, once the
# port is taken off their net.
proc remove_dead_drivers {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} return
        set inst [[lindex $iterms 0] getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} return
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![[lindex [$net getITerms] 0] isOutputSignal]} return
    }
}

# Tie cells left without a load once the scan outputs are rewired.
proc remove_unloaded_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $inst }
    }
}

# --------------------------------------------------------------
#  Links
# --------------------------------------------------------------

# Each link of the chain order file as {source sink pin}. A source is
# a scan_in port, a flop or a lockup latch, and a sink is a flop's
# SCD, a latch's D or the A pin of a chain's output gate.
proc read_scan_links {order_file} {
    set links  {}
    set chain  ""
    set source ""
    set number 0
    set handle [open $order_file]
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^chain (\d+) length \d+ (scan_in\[\d+\]) scan_out\[\d+\]$} $line -> next port]} {
            if {$chain ne ""} { lappend links [list $source scan_out_gate_$chain A] }
            set chain $next
            set source $port
        } elseif {$chain ne "" && [regexp {^  (\S+) lockup \S+ -> \S+$} $line -> name]} {
            lappend links [list $source $name D]
            set source $name
        } elseif {$chain ne "" && [regexp {^  (\S+) \S+$} $line -> name]} {
            lappend links [list $source $name SCD]
            set source $name
        } else {
            close $handle
            error "$order_file:$number: unparsed line"
        }
    }
    close $handle
    if {$chain eq ""} { error "$order_file: no chain" }
    lappend links [list $source scan_out_gate_$chain A]
    return $links
}

proc scan_link_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "scan link cell $name not in the layout" }
    return $inst
}

# A flop's or latch's output net, or the net behind a port's buffer
proc scan_link_source {source} {
    if {[[ord::get_db_block] findBTerm $source] ne "NULL"} {
        return [[[scan_link_cell "[string map {[ _ ] {}} $source]_buffer"] findITerm X] getNet]
    }
    [[scan_link_cell $source] findITerm Q] getNet
}

# Repair buffers a flop's output net with the next scan input on it,
# and each later repair can hang the link deeper (ten cells were
# seen). After every setup and design repair the links are therefore
# put back on their source's own net, ahead of hold repair. A link
# buffer of its own for every flop would cost about 5% of the cell
# area, and repair still moved such dont_touch loads when it split a
# fanout. Cells that serve the link alone, such as hold buffers and
# repeaters, stay with it.
proc restore_scan_links {order_file fanout_limit {room_buffer ""} {room_slack 0.5}} {
    set restored 0
    set full 0
    foreach link [read_scan_links $order_file] {
        lassign $link source sink pin
        set source_net [scan_link_source $source]
        set top  [[scan_link_cell $sink] findITerm $pin]
        set move $top
        set inverted 0
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [$top getNet]
            if {$net eq $source_net} { set move ""; break }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match sg13g2_inv_* $master]} {
                set inverted [expr {!$inverted}]
            } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
                break
            }
            set top [$cell findITerm A]
            if {!$inverted} { set move $top }
        }
        if {$move eq ""} continue

        # The source net keeps to the fanout limit. Where it is full,
        # two of its functional loads with setup slack to spare are
        # put behind one buffer so that the link can take the slot.
        if {[llength [$source_net getITerms]] - 1 >= $fanout_limit
            && ![make_source_room $source_net $room_buffer $room_slack]} {
            incr full
            continue
        }
        # A chain's scan output gate is dont_touch, which also bars
        # reconnecting its input, so the mark is lifted for the move.
        set cell [$move getInst]
        set kept [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        set old_net [$move getNet]
        $move disconnect
        $move connect $source_net
        $cell setDoNotTouch $kept
        remove_dead_drivers $old_net
        incr restored
    }
    puts "scan: $restored links put back on their source, $full left behind a full source net"
}

# A load that is a scan input or a dont_touch cell stays on the net.
proc make_source_room {net buffer slack_limit} {
    if {$buffer eq ""} { return 0 }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set candidates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {SCD SCE} || [$cell isDoNotTouch]} continue
        set pin [get_pins -quiet "[$cell getName]/$pin_name"]
        if {![llength $pin]} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack < $slack_limit} continue
        lappend candidates [list $slack $pin $cell]
    }
    if {[llength $candidates] < 2} { return 0 }

    set chosen [lrange [lsort -real -decreasing -index 0 $candidates] 0 1]
    set x 0.0
    set y 0.0
    foreach item $chosen {
        lassign [[lindex $item 2] getLocation] cell_x cell_y
        set x [expr {$x + $cell_x / 2.0 / $dbu}]
        set y [expr {$y + $cell_y / 2.0 / $dbu}]
    }
    insert_buffer -buffer_cell $buffer -load_pins [lmap item $chosen {lindex $item 1}] \
        -buffer_name scan_room -location [list $x $y]
    return 1
}

# Hold repair can string three or more buffers of sg13g2_buf_1 on one
# link, each worth 0.04 to 0.1 ns at the fast corner, or put one in
# front of both a link and other loads. Where a link passes its depth
# limit, the hold buffers of its own are taken out, the link is put
# back on its source, and up to two delay cells are added in front of
# the scan input, the second only while it still misses the hold
# margin. Repeaters of long links stay.
proc fold_scan_links {order_file depth_limit delay_cell hold_margin fanout_limit {room_buffer ""} {room_slack 0.5}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set folded 0
    set stuck  0
    foreach link [read_scan_links $order_file] {
        lassign $link source sink pin
        set source_net [scan_link_source $source]
        set sink_pin [[scan_link_cell $sink] findITerm $pin]
        if {[$block findBTerm $source] ne "NULL"} {
            incr folded [fold_port_holds $source $sink $pin $depth_limit $delay_cell $hold_margin]
        }
        lassign [scan_link_path $sink_pin $source_net] own depth
        set allowed [expr {$depth_limit - ([$block findBTerm $source] ne "NULL")}]
        if {$depth eq "" || $depth <= $allowed} continue

        set holds [lmap cell $own { expr {[regexp {^hold\d+$} [$cell getName]] ? $cell : [continue]} }]
        set others [lmap cell $own { expr {[regexp {^hold\d+$} [$cell getName]] ? [continue] : $cell} }]

        # Setup repair can string more buffers than the limit on a
        # link of its own: the surplus nearest the sink goes.
        set surplus [expr {[llength $others] - $allowed}]
        if {$surplus > 0} {
            remove_buffers [get_cells [lmap cell [lrange $others 0 [expr {$surplus - 1}]] { $cell getName }]]
            set others [lrange $others $surplus end]
        }
        set room [expr {$allowed - [llength $others]}]
        if {$room < 1 && [llength $holds]} { incr stuck; continue }
        if {[llength $holds]} { remove_buffers [get_cells [lmap cell $holds { $cell getName }]] }
        if {$room < 1} { incr folded; continue }

        lassign [scan_link_path $sink_pin $source_net] own depth
        set top [expr {[llength $own] ? [[lindex $own end] findITerm A] : $sink_pin}]
        if {[$top getNet] ne $source_net} {
            if {[llength [$source_net getITerms]] - 1 >= $fanout_limit
                && ![make_source_room $source_net $room_buffer $room_slack]} { incr stuck; continue }
            set old_net [$top getNet]
            $top disconnect
            $top connect $source_net
            remove_dead_drivers $old_net
        }

        set load [get_pins -quiet "$sink/$pin"]
        if {![llength $load]} { error "scan: no timing pin $sink/$pin" }
        lassign [[scan_link_cell $sink] getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set count 0} {$count < $room} {incr count} {
            insert_buffer -buffer_cell $delay_cell -load_pins $load -buffer_name scan_hold -location $location
            if {[get_property $load slack_min] >= $hold_margin} break
        }
        incr folded
    }
    puts "scan: $folded links over the depth limit took delay cells for their hold buffers, $stuck could not"
}

# Hold repair in the ECO stage can put buffers between a scan_in
# port and its own buffer, since the net behind that buffer is
# dont_touch. Where these pass the depth limit, they give way to
# delay cells in the same place.
proc fold_port_holds {port sink pin depth_limit delay_cell hold_margin} {
    set block  [ord::get_db_block]
    set buffer [scan_link_cell "[string map {[ _ ] {}} $port]_buffer"]
    set port_net [[$block findBTerm $port] getNet]
    set top [$buffer findITerm A]
    set holds {}
    while {[$top getNet] ne $port_net} {
        set net [$top getNet]
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [llength [$net getITerms]] != 2 || ![regexp {^hold\d+$} [$driver getName]]} { return 0 }
        lappend holds $driver
        set top [$driver findITerm A]
    }
    if {[llength $holds] + 1 <= $depth_limit} { return 0 }

    # remove_buffers leaves a buffer that a port drives, so each is
    # taken out by hand: its load goes back onto its input net.
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    foreach cell $holds {
        set output ""
        foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
        set input [[$cell findITerm A] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $cell} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    set load [get_pins -quiet "$sink/$pin"]
    set input [get_pins "[$buffer getName]/A"]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$buffer getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set count 1} {$count < $depth_limit} {incr count} {
        insert_buffer -buffer_cell $delay_cell -load_pins $input -buffer_name scan_hold -location $location
        if {[get_property $load slack_min] >= $hold_margin} break
    }
    $buffer setDoNotTouch $kept
    return 1
}

# The cells that serve a link alone, from its scan input upwards, and
# the number of cells up to its source, empty where the source is
# not reached through buffers and inverters.
proc scan_link_path {sink_pin source_net} {
    set own {}
    set shared 0
    set top $sink_pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$top getNet]
        if {$net eq $source_net} { return [list $own $depth] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set buffer [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
        if {!$buffer && ![string match sg13g2_inv_* $master]} break
        if {[llength [$net getITerms]] != 2 || !$buffer} { set shared 1 }
        if {!$shared} { lappend own $cell }
        set top [$cell findITerm A]
    }
    list $own ""
}
