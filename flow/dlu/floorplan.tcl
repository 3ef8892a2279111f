# ==============================================================
#  floorplan.tcl   DLU outline, macro rows and pin sides
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_down {value step} { expr {floor(double($value) / $step + 1e-9) * $step} }

# --------------------------------------------------------------
#  Macros by bank
# --------------------------------------------------------------

# Memory 4s + b is bank b of sub-frame group s. The group and bank
# numbers are read from the instance path, whatever the generate
# block names are.
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $macro_pattern [$master getName]]} continue
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    switch [llength $numbers] {
        1       { set bank [lindex $numbers 0] }
        2       { set bank [expr {4 * [lindex $numbers 0] + [lindex $numbers 1]}] }
        default { error "cannot read a bank number from [$inst getName]" }
    }
    dict set banks $bank $inst
}
for {set bank 0} {$bank < 12} {incr bank} {
    if {![dict exists $banks $bank]} { error "memory $bank not found among [lsort -integer [dict keys $banks]]" }
}

set macro_master [[dict get $banks 0] getMaster]
set macro_width  [expr {[$macro_master getWidth]  / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# --------------------------------------------------------------
#  Outline
# --------------------------------------------------------------

set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $scan_flop_map [$master getName]]} { incr flop_count }
}
set swap_area [expr {[[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getArea] - [[[ord::get_db] findMaster sg13g2_dfrbpq_1] getArea]}]
set swap_area [expr {$swap_area / double($dbu * $dbu)}]
set scan_area [expr {$cell_area + $flop_count * $swap_area}]
set macro_area [expr {12 * $macro_width * $macro_height}]
set target_area [expr {($scan_area * (1 + $cell_growth) + $macro_area) / $core_utilization}]

if {$core_width eq "" || $core_height eq ""} {
    set core_height [snap [expr {sqrt($target_area / $core_aspect)}] $row_height]
    set core_width  [snap [expr {$core_height * $core_aspect}] $site_width]
}

puts [format "floorplan: cells %.0f um2, %d flops (+%.0f um2 scan), macros %.0f um2" \
    $cell_area $flop_count [expr {$flop_count * $swap_area}] $macro_area]
puts [format "floorplan: target core %.0f um2, core %.2f x %.2f um (%.0f um2)" \
    $target_area $core_width $core_height [expr {$core_width * $core_height}]]

set die_width  [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
make_routing_tracks

# --------------------------------------------------------------
#  Macro columns and rows
# --------------------------------------------------------------

# Two columns of six around the spine. The free width left of and
# right of the columns is split between the west and east strips.
set free_width   [expr {$core_width - 2 * $macro_width - $spine_width}]
set west_width   [snap_down [expr {$free_width * $west_share}] $site_width]
set column_west  [expr {$die_margin_x + $west_width}]
set column_east  [expr {$column_west + [snap [expr {$macro_width + $spine_width}] $site_width]}]
set spine_west   [expr {$column_west + $macro_width}]
set spine_east   $column_east

# Three groups, each an upper R0 row and a lower MX row around its
# channel, stacked from the north edge with group_gap between them.
# Every macro sits on a row boundary, so the channel is the tallest
# that still leaves the lowest row inside the core.
proc stack_groups {channel} {
    upvar macro_height height group_gap gap row_height row core_height total
    set rows {}
    set top $total
    for {set group 0} {$group < 3} {incr group} {
        set upper [snap_down [expr {$top - $height}] $row]
        set lower [snap_down [expr {$upper - $channel - $height}] $row]
        lappend rows [list $group $upper R0] [list $group $lower MX]
        set top [expr {$lower - $gap}]
    }
    return $rows
}

set channel [expr {($core_height - 6 * $macro_height - 2 * $group_gap) / 3.0}]
while {[lindex [stack_groups $channel] end 1] < 0} {
    set channel [expr {$channel - $row_height / 3.0}]
}
set rows [stack_groups $channel]
foreach {upper lower} $rows {
    lassign $upper group upper_y
    set channel_box($group) [list [expr {$die_margin_y + [lindex $lower 1] + $macro_height}] [expr {$die_margin_y + $upper_y}]]
}

proc place_macro_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

foreach row $rows {
    lassign $row group y orient
    set y [expr {$die_margin_y + $y}]
    set first [expr {4 * $group + ($orient eq "R0" ? 0 : 2)}]
    place_macro_at [dict get $banks $first]              $column_west $y $orient
    place_macro_at [dict get $banks [expr {$first + 1}]] $column_east $y $orient
}

foreach group {0 1 2} {
    lassign $channel_box($group) bottom top
    puts [format "floorplan: channel %d from %.2f to %.2f um (%.2f um)" $group $bottom $top [expr {$top - $bottom}]]
}

# --------------------------------------------------------------
#  Halos
# --------------------------------------------------------------

foreach inst [dict values $banks] {
    set halo [expr {round($macro_halo * $dbu)}]
    $inst setHalo $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------
#  Pins
# --------------------------------------------------------------

# Middle of the middle channel on a die of the given height, by the
# rule above
proc middle_channel {height} {
    global macro_height group_gap row_height die_margin_y
    set core_height [expr {$height - 2 * $die_margin_y}]
    set channel [expr {($core_height - 6 * $macro_height - 2 * $group_gap) / 3.0}]
    while {[lindex [stack_groups $channel] end 1] < 0} {
        set channel [expr {$channel - $row_height / 3.0}]
    }
    set rows [stack_groups $channel]
    expr {$die_margin_y + ([lindex $rows 3 1] + $macro_height + [lindex $rows 2 1]) / 2.0}
}

# Every signal pin keeps the side, layer and order of its pin table.
# A pin moves with its edge onto this die: west and east pins with the
# middle of the middle channel (on the 0.42 um track pitch), east pins
# with the east edge, and south pins under the spine with the west
# macro column, whose place the table's die gives by the rule above.
# South pins under the west strip keep their places.
proc pin_at {side x y} {
    global pin_reference_die die_width die_height die_margin_x macro_width spine_width west_share site_width
    lassign $pin_reference_die reference_width reference_height
    set reference_free [expr {$reference_width - 2 * $die_margin_x - 2 * $macro_width - $spine_width}]
    set reference_column [expr {$die_margin_x + [snap_down [expr {$reference_free * $west_share}] $site_width]}]
    set dy [snap [expr {[middle_channel $die_height] - [middle_channel $reference_height]}] 0.42]
    set dx [expr {$::column_west - $reference_column}]
    switch $side {
        west    { return [list $x [format %.3f [expr {$y + $dy}]]] }
        east    { return [list [format %.3f [expr {$die_width - ($reference_width - $x)}]] [format %.3f [expr {$y + $dy}]]] }
        south   { return [list [format %.3f [expr {$x > $reference_column ? $x + $dx : $x}]] $y] }
        default { error "pin_at: no pins on the $side side" }
    }
}
source [file join [file dirname [info script]] pins.tcl]
puts [format "floorplan: middle channel centred at %.3f um, %.3f um on the pin table's die" \
    [middle_channel $die_height] [middle_channel [lindex $pin_reference_die 1]]]
