# ==============================================================
#  scan_enable.tcl   Buffer trees of the scan enable and core reset
# ==============================================================

# Cuts the items (x y payload) into clusters of at most size items,
# as few as the count allows, by halving at the median of the longer
# side.
proc tree_clusters {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }

    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]

    set clusters [expr {($count + $size - 1) / $size}]
    set first [expr {($clusters / 2) * $size}]
    return [concat [tree_clusters [lrange $sorted 0 [expr {$first - 1}]] $size] \
                   [tree_clusters [lrange $sorted $first end] $size]]
}

proc tree_centre {items} {
    set count [llength $items]
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc tree_pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list $x $y
}

# Every buffer above the leaves moves halfway from the centre of its
# loads toward its driver, so that the way from the root to a far
# corner is shared out over the levels.
proc tree_spread {prefix buffer parent_x parent_y} {
    set children {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ${prefix}_* [[$iterm getInst] getName]]} {
            lappend children [$iterm getInst]
        }
    }
    if {![llength $children]} return
    set x 0
    set y 0
    foreach child $children {
        lassign [$child getLocation] child_x child_y
        incr x $child_x
        incr y $child_y
    }
    set x [expr {($x / [llength $children] + $parent_x) / 2}]
    set y [expr {($y / [llength $children] + $parent_y) / 2}]
    $buffer setLocation $x $y
    foreach child $children { tree_spread $prefix $child $x $y }
}

# Buffers the load pins level by level, the leaves first, until at
# most top_size drivers remain. Returns their input pins as items.
proc tree_levels {prefix items masters size top_size} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set level 0
    while {[llength $items] > $top_size} {
        set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set next {}
        set index 0
        foreach cluster [tree_clusters $items $size] {
            set name "${prefix}_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_out"]
            foreach item $cluster {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm X] connect $net
            lassign [tree_centre $cluster] x y
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
            $buffer setPlacementStatus PLACED
            set input [$buffer findITerm A]
            lappend next [list $x $y $input]
            incr index
        }
        puts "tree: $prefix level $level, [llength $next] buffers"
        set items $next
        incr level
    }
    return $items
}

# The scan enable reaches every SE and test enable pin through a tree
# of fanout 8 from its port buffer. Pins clocked by tck or ring_clk
# hang on a branch of their own, behind a chain of delay cells that
# covers the tester's clock skew in shift and drives the branch's one
# top buffer.
proc build_scan_enable_tree {masters size delay_master delay_count slow_roots port_master} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set root_net [buffered_input_net scan_en]

    # The port buffer drives the branches across the die
    set port_buffer [[lindex [[scan_port_net scan_en] getITerms] 0] getInst]
    $port_buffer swapMaster [$db findMaster $port_master]
    set core {}
    set slow {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [tree_pin_location $iterm] x y
        set clock [[$iterm getInst] findITerm CLK]
        set root [expr {$clock eq "NULL" ? "" : [clock_root $clock]}]
        if {$root in $slow_roots} {
            lappend slow [list $x $y $iterm]
        } else {
            lappend core [list $x $y $iterm]
        }
    }
    puts "scan enable: [llength $core] core pins, [llength $slow] tck and ring_clk pins"

    set core_top [tree_levels scan_en_core $core $masters $size [expr {$size - 1}]]
    set slow_top [tree_levels scan_en_slow $slow $masters $size 1]

    # Delay head of the slow branch, from the port buffer's net
    if {![llength $slow_top]} { error "scan enable: no pin clocked by $slow_roots" }
    set previous $root_net
    lassign [tree_centre $slow_top] x y
    set master [$db findMaster $delay_master]
    for {set index 0} {$index < $delay_count} {incr index} {
        set cell [odb::dbInst_create $block $master "scan_en_delay_$index"]
        [$cell findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_en_delay_${index}_out"]
        [$cell findITerm X] connect $previous
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    foreach item $slow_top {
        set iterm [lindex $item 2]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $previous
    }
    foreach item $core_top {
        set iterm [lindex $item 2]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $root_net
    }

    lassign [$port_buffer getLocation] root_x root_y
    foreach item $core_top {
        tree_spread scan_en [[lindex $item 2] getInst] $root_x $root_y
    }
    foreach item $slow_top {
        tree_spread scan_en [[lindex $item 2] getInst] $x $y
    }
    puts "scan enable: port buffer drives [llength [$root_net getITerms]] pins less its own"
}

# The port buffer's net and the nets two levels and more above the
# pins run up to a few mm across the die. They get repeaters from
# repair, which sees only them: every other net is
# held while it runs, and the tree's cells keep their sizes. The
# repeaters are renamed as part of the tree.
proc repeat_scan_enable_nets {max_length} {
    set block [ord::get_db_block]
    set root_net [buffered_input_net scan_en]
    set names {}
    foreach inst [$block getInsts] { dict set names [$inst getName] 1 }

    set held {}
    foreach net [$block getNets] {
        set name [$net getName]
        set upper [expr {$net eq $root_net || [regexp {^scan_en_(core|slow)_([2-9]|[1-9]\d+)_\d+_out$} $name]}]
        if {$upper || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set sized {}
    foreach inst [$block getInsts] {
        if {[string match scan_en_* [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend sized $inst
        }
    }
    repair_design -max_wire_length $max_length
    foreach net $held { $net setDoNotTouch 0 }
    foreach inst $sized { $inst setDoNotTouch 0 }

    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $names [$inst getName]]} continue
        $inst rename "scan_en_repeat_$count"
        incr count
    }
    puts "scan enable: $count repeaters on nets over $max_length um"
}

# Repair leaves the tree as built: its cells, the nets they drive, the
# port buffer and its net
proc hold_scan_enable_tree {} {
    set block [ord::get_db_block]
    set root_net [buffered_input_net scan_en]
    foreach inst [$block getInsts] {
        if {![string match scan_en_* [$inst getName]]} continue
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
    $root_net setDoNotTouch 1
    [[lindex [[scan_port_net scan_en] getITerms] 0] getInst] setDoNotTouch 1
}

# Synthesis drives most reset pins through two inverters in series
# behind the bypass mux, and the tree would then only reach the first
# inverter. The loads behind each such pair go onto the mux's net.
proc bypass_reset_inverters {source_pattern} {
    set block [ord::get_db_block]
    set mux [$block findInst $source_pattern]
    if {$mux eq "NULL"} { error "reset tree: no $source_pattern" }
    set root_net [[$mux findITerm X] getNet]
    set pairs {}
    foreach first [$root_net getITerms] {
        if {![$first isInputSignal]} continue
        set inverter [$first getInst]
        if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} continue
        foreach second [[[$inverter findITerm Y] getNet] getITerms] {
            set next [$second getInst]
            if {[$second isInputSignal] && [string match sg13g2_inv_* [[$next getMaster] getName]]} {
                lappend pairs [[$next findITerm Y] getNet]
            }
        }
    }

    set moved 0
    foreach net $pairs {
        if {[llength [$net getBTerms]]} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            $load disconnect
            $load connect $root_net
            incr moved
        }
        remove_dead_drivers $net
    }
    puts "reset tree: $moved loads of [llength $pairs] inverter pairs moved onto the reset source"
}

# The core reset leaves the synchronizer's bypass mux for every reset
# pin of the core domain through a tree of fanout 8 below one root
# buffer beside the mux. Repair leaves it as built.
proc build_reset_tree {source_pattern masters size} {
    set block [ord::get_db_block]
    set mux [$block findInst $source_pattern]
    if {$mux eq "NULL"} { error "reset tree: no $source_pattern" }
    set root_net [[$mux findITerm X] getNet]
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [tree_pin_location $iterm] x y
        lappend loads [list $x $y $iterm]
    }
    puts "reset tree: [llength $loads] pins"

    set top [tree_levels core_reset $loads $masters $size 1]
    set iterm [lindex $top 0 2]
    $iterm connect $root_net
    lassign [$mux getLocation] mux_x mux_y
    [$iterm getInst] setLocation $mux_x $mux_y
    foreach child_iterm [[[[$iterm getInst] findITerm X] getNet] getITerms] {
        set child [$child_iterm getInst]
        if {[$child_iterm isInputSignal] && [string match core_reset_* [$child getName]]} {
            tree_spread core_reset $child $mux_x $mux_y
        }
    }

    foreach inst [$block getInsts] {
        if {![string match core_reset_* [$inst getName]]} continue
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    $root_net setDoNotTouch 1
}
