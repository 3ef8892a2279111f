# ==============================================================
#  share_ties.tcl   Tie cells shared by nearby reset pins
# ==============================================================

# Flops without a reset tie their reset pins high, and repair gives
# every few pins a tie cell of their own. Pins in one square of
# tie_share_distance share one cell instead, up to the fanout limit,
# and the cell moves to their centre. Ties that drive a port stay.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set span  [expr {round($tie_share_distance * $dbu)}]
set removed 0

foreach {master_name pin_name} $tie_high {
    set master [[ord::get_db] findMaster $master_name]
    set ties   {}
    set loads  {}
    set count  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch] || [$inst isDoNotTouch]} continue
        lappend ties $inst
        incr count
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            dict lappend loads "[expr {$x / $span}] [expr {$y / $span}]" [list $x $y $iterm]
        }
    }

    # Every load is moved to a fresh net, and the old ties go.
    set kept 0
    dict for {square members} $loads {
        set members [lsort -integer -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $fanout_limit} {
            set group [lrange $members $first [expr {$first + $fanout_limit - 1}]]
            if {$kept < [llength $ties]} {
                set tie [lindex $ties $kept]
            } else {
                set tie [odb::dbInst_create $block $master "tie_${master_name}_$kept"]
                lappend ties $tie
            }
            incr kept
            set net [odb::dbNet_create $block "tie_[$tie getName]_shared"]
            [$tie findITerm $pin_name] disconnect
            [$tie findITerm $pin_name] connect $net
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
        }
    }
    foreach tie [lrange $ties $kept end] {
        set net [[$tie findITerm $pin_name] getNet]
        odb::dbInst_destroy $tie
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
        incr removed
    }
    puts "share_ties: $master_name $count cells before, $kept after"
}

# Nets that the moves left empty
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "share_ties: $removed tie cells removed"
