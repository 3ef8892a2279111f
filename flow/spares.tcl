# ==============================================================
#  spares.tcl   Spare cell groups for metal-only changes
# ==============================================================

# Group centres on a square grid over the core, each moved to the
# middle of the globally placed cells of its square. A square without
# cells gets no group. A centre that falls on a macro, or within the
# clearance above or below it where its pins are, moves up or down its
# column to the nearest point with standard-cell rows, and one that
# lands within half a pitch of an earlier centre is dropped. Then,
# while a cell lies farther than the reach from every centre, a centre
# is added at the nearest free point to the farthest cell.
proc spare_centres {pitch clearance reach cells} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set step  [expr {round($pitch * $dbu)}]
    set keep  [expr {round($clearance * $dbu)}]
    set limit [expr {round($reach * $dbu)}]

    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [expr {[$box yMin] - $keep}] [$box xMax] [expr {[$box yMax] + $keep}]]
    }
    set low_y  [expr {[$core yMin] + $keep}]
    set high_y [expr {[$core yMax] - $keep}]

    set columns [expr {([$core dx]) / $step + 1}]
    set rows    [expr {([$core dy]) / $step + 1}]
    set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step) / 2}]
    set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $step) / 2}]

    # Extent of the cells in each square
    array set extent {}
    foreach cell $cells {
        lassign $cell cell_x cell_y
        set column [expr {max(0, min($columns - 1, int(round(double($cell_x - $x0) / $step))))}]
        set row    [expr {max(0, min($rows - 1, int(round(double($cell_y - $y0) / $step))))}]
        if {![info exists extent($column,$row)]} {
            set extent($column,$row) [list $cell_x $cell_y $cell_x $cell_y]
        }
        lassign $extent($column,$row) left bottom right top
        set extent($column,$row) [list [expr {min($left, $cell_x)}] [expr {min($bottom, $cell_y)}] \
                                       [expr {max($right, $cell_x)}] [expr {max($top, $cell_y)}]]
    }

    set centres {}
    set empty 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {![info exists extent($column,$row)]} { incr empty; continue }
            lassign $extent($column,$row) left bottom right top
            set x [expr {($left + $right) / 2}]
            set y [expr {($bottom + $top) / 2}]
            set y [spare_free_y $x $y $blocked $low_y $high_y $keep $step]
            if {$y eq ""} continue
            set near 0
            foreach centre $centres {
                lassign $centre cx cy
                if {abs($cx - $x) + abs($cy - $y) < $step / 2} { set near 1 }
            }
            if {!$near} { lappend centres [list $x $y] }
        }
    }
    puts "spares: $empty grid squares without cells, [llength $centres] centres"

    # Cover the farthest cells
    set distances {}
    foreach cell $cells {
        lassign $cell cell_x cell_y
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($cell_x - $cx) + abs($cell_y - $cy)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        lappend distances $nearest
    }
    set added 0
    while {1} {
        set farthest 0
        set index -1
        set position 0
        foreach distance $distances {
            if {$distance > $farthest} { set farthest $distance; set index $position }
            incr position
        }
        if {$farthest <= $limit} break
        lassign [lindex $cells $index] x y
        set y [spare_free_y $x $y $blocked $low_y $high_y $keep 0]
        if {$y eq "" || abs([lindex $cells $index 1] - $y) > $limit} {
            error "spares: no free point within reach of the cell at $x [lindex $cells $index 1]"
        }
        lappend centres [list $x $y]
        incr added
        set distances [lmap cell $cells distance $distances {
            lassign $cell cell_x cell_y
            expr {min($distance, abs($cell_x - $x) + abs($cell_y - $y))}
        }]
    }
    puts [format "spares: %d centres added for reach, farthest cell %.1f um from a centre" \
        $added [expr {$farthest / double($dbu)}]]
    return $centres
}

# The y of a centre in the column at x: the point itself where it is
# free, else the middle of the nearest free stretch of the column, so
# that a group moved off a macro lands mid-channel and away from the
# macro's pins. A stretch longer than the channel limit, such as a
# strip, takes the nearest point instead. Stretches shorter than the
# limit are passed over.
proc spare_free_y {x y blocked low_y high_y limit channel} {
    set covers {}
    foreach box $blocked {
        lassign $box left bottom right top
        if {$x > $left && $x < $right} { lappend covers [list $bottom $top] }
    }
    set stretches {}
    set start $low_y
    foreach cover [lsort -integer -index 0 $covers] {
        lassign $cover bottom top
        if {$bottom > $start} { lappend stretches [list $start $bottom] }
        set start [expr {max($start, $top)}]
    }
    if {$high_y > $start} { lappend stretches [list $start $high_y] }

    set best ""
    foreach stretch $stretches {
        lassign $stretch bottom top
        if {$y >= $bottom && $y <= $top} { return $y }
        if {$top - $bottom < $limit} continue
        set distance [expr {min(abs($y - $bottom), abs($y - $top))}]
        set moved [expr {$top - $bottom < $channel ? ($bottom + $top) / 2 : min(max($y, $bottom), $top)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $moved]
        }
    }
    if {$best eq ""} { return "" }
    return [lindex $best 1]
}

# A row span of the given width, centred as near the point as the
# rows allow, that no placed instance covers. Returns the row and the
# left edge, or an empty list.
proc spare_span {x y width placed} {
    set block [ord::get_db_block]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set left [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
        if {$left < [$box xMin]} continue
        set site [[$row getSite] getWidth]
        set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
        set distance [expr {abs([$box yMin] - $y) + abs($left + $width / 2 - $x)}]
        lappend candidates [list $distance $row $left]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance row left
        set box [$row getBBox]
        set right [expr {$left + $width}]
        set taken 0
        foreach other $placed {
            lassign $other other_left other_bottom other_right other_top
            if {$other_left < $right && $other_right > $left && $other_bottom < [$box yMax] && $other_top > [$box yMin]} {
                set taken 1
                break
            }
        }
        if {!$taken} { return [list $row $left] }
    }
    return {}
}

# One group: the cells side by side on one row with two sites between
# them, as the placement padding asks, the inputs tied through the group's own tie cells, the flop on
# the core clock and scan enable with its reset held off. Gate outputs
# stay open. Returns the flop.
proc spare_group {index row left cells ties clock_net enable_net} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set site  [[$row getSite] getWidth]
    set y     [[$row getBBox] yMin]

    set x $left
    set made {}
    foreach {name master} [concat $cells $ties] {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${index}_$name"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set made $name $inst
        set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site}]
    }

    set inputs {}
    foreach {name master} $cells {
        set inst [dict get $made $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$name eq "flop"} continue
            lappend inputs $iterm
        }
    }

    # The tie-high cell holds the flop's reset and data, and the gate
    # inputs share the tie-low cells up to the fanout limit.
    set flop [dict get $made flop]
    set high_net [odb::dbNet_create $block "spare_${index}_high"]
    [[dict get $made tiehi] findITerm L_HI] connect $high_net
    [$flop findITerm RESET_B] connect $high_net
    [$flop findITerm D] connect $high_net
    set low_ties {}
    foreach {name master} $ties {
        if {[string match *tielo $master]} { lappend low_ties $name }
    }
    set per_tie [expr {int(ceil([llength $inputs] / double([llength $low_ties])))}]
    set position 0
    foreach name $low_ties {
        set net [odb::dbNet_create $block "spare_${index}_${name}_out"]
        [[dict get $made $name] findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $position [expr {$position + $per_tie - 1}]] { $iterm connect $net }
        incr position $per_tie
        $net setDoNotTouch 1
    }
    $high_net setDoNotTouch 1

    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm Q] connect [odb::dbNet_create $block "spare_${index}_q"]

    dict for {name inst} $made {
        if {$name ne "flop"} { $inst setDoNotTouch 1 }
    }
    return $flop
}

proc place_spare_groups {pitch clearance reach cells ties clock_port} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]

    set width 0
    foreach {name master} [concat $cells $ties] {
        incr width [expr {[[$db findMaster $master] getWidth] + 2 * $site}]
    }
    # Macros, taps and other fixed cells block a span. The globally
    # placed cells do not, since legalization moves them round the
    # groups, but they give the squares their centres.
    set placed {}
    set logic {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
            lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            continue
        }
        lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set clock_net  [[$block findBTerm $clock_port] getNet]
    set enable_net [buffered_input_net scan_en]
    set index 0
    set flops {}
    foreach centre [spare_centres $pitch $clearance $reach $logic] {
        lassign $centre x y
        set span [spare_span $x $y $width $placed]
        if {![llength $span]} {
            puts [format "spares: no free span near %.1f %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            continue
        }
        lassign $span row left
        lappend flops [spare_group $index $row $left $cells $ties $clock_net $enable_net]
        set box [$row getBBox]
        lappend placed [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
        incr index
    }
    puts "spares: $index groups placed"

    # Reach: the farthest placed cell from its nearest group
    set groups {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_flop [$inst getName]]} { lappend groups [$inst getLocation] }
    }
    set farthest 0
    foreach cell $logic {
        lassign $cell cell_x cell_y
        set nearest ""
        foreach group $groups {
            lassign $group group_x group_y
            set distance [expr {abs($cell_x - $group_x) + abs($cell_y - $group_y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest > $farthest} { set farthest $nearest }
    }
    puts [format "spares: farthest placed cell %.1f um from a group" [expr {$farthest / double($dbu)}]]
    return $flops
}
