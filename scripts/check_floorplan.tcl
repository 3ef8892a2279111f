# ==============================================================
#  check_floorplan.tcl   Floorplan and scan targets of a layout
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/../flow/scan.tcl

set layout [expr {[info exists env(CHECK_DEF)] && $env(CHECK_DEF) ne "" ? $env(CHECK_DEF) : "$env(FLOW_DIR)/place.def"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {$value / double($::dbu)} }

# --------------------------------------------------------------
#  Utilization and aspect
# --------------------------------------------------------------

# Before the clock tree and hold repair the cells fall short of the
# routed figure by about the allowance for them (6% of cell area,
# about 1.5 points), so placement is held to 54-57%.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set routed [expr {[info exists env(CHECK_ROUTED)] && $env(CHECK_ROUTED)}]
lassign [expr {$routed ? {55 57} : {54 57}}] low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; band %d-%d%%)" $utilization $cell_area $macro_area $core_area $low $high]

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $core_aspect) <= 0.005 * $core_aspect}] aspect \
    [format "%.4f (core %.2f x %.2f um)" $aspect [um [$core dx]] [um [$core dy]]]

# --------------------------------------------------------------
#  Macros
# --------------------------------------------------------------

verdict [expr {[llength $macros] == 12}] macro_count "[llength $macros] memories"

set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set row_dbu  [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "$name off the manufacturing grid" }
    if {([$box yMin] - [$core yMin]) % $row_dbu} { lappend illegal "$name off the row grid" }
    if {([$box xMin] - [$core xMin]) % $site_dbu} { lappend illegal "$name off the site grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict [expr {![llength $illegal]}] macro_legal [expr {[llength $illegal] ? [join [lrange $illegal 0 5] "; "] : "inside the core, on the manufacturing, row and site grids, no overlap"}]

# Rows of macros from north to south alternate R0 (pins south) and
# MX (pins north), so that each pair faces its channel.
set levels [lsort -integer -decreasing -unique [lmap inst $macros { [$inst getBBox] yMin }]]
set wrong {}
foreach inst $macros {
    set level [lsearch -exact $levels [[$inst getBBox] yMin]]
    set expected [expr {$level % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient], expected $expected" }
}
verdict [expr {[llength $levels] == 6 && ![llength $wrong]}] macro_orientation \
    [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $levels] rows, R0 over MX in each group"}]

set top_gap [um [expr {[$core yMax] - [lindex [lsort -integer -decreasing [lmap inst $macros { [$inst getBBox] yMax }]] 0]}]]
verdict [expr {$top_gap >= 0 && $top_gap < $row_height}] macro_north [format "top row %.2f um below the north core edge" $top_gap]

# --------------------------------------------------------------
#  Keep-outs
# --------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo_dbu && [$mbox xMin] - $halo_dbu < [$box xMax] &&
            [$box yMin] < [$mbox yMax] + $halo_dbu && [$mbox yMin] - $halo_dbu < [$box yMax]} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
set rows_inside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo_dbu && [$mbox xMin] - $halo_dbu < [$box xMax] &&
            [$box yMin] < [$mbox yMax] + $halo_dbu && [$mbox yMin] - $halo_dbu < [$box yMax]} {
            incr rows_inside
        }
    }
}
verdict [expr {![llength $intruders] && !$rows_inside}] keep_out \
    [expr {[llength $intruders] || $rows_inside ? "[llength $intruders] cells and $rows_inside rows within $macro_halo um of a memory: [lrange $intruders 0 3]" : "no cell or row within $macro_halo um of a memory"}]

# --------------------------------------------------------------
#  Pins
# --------------------------------------------------------------

set columns [lsort -integer -unique [lmap inst $macros { [$inst getBBox] xMin }]]
set west_limit  [lindex $columns 0]
set spine_west  [[lindex $macros [lsearch -exact [lmap inst $macros { [$inst getBBox] xMin }] [lindex $columns 0]]] getBBox]
set spine_west  [$spine_west xMax]
set spine_east  [lindex $columns 1]
set die [$block getDieArea]

proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] <= [$die xMin]} { return [list west [$box yMin]] }
        if {[$box xMax] >= [$die xMax]} { return [list east [$box yMin]] }
        if {[$box yMin] <= [$die yMin]} { return [list south [$box xMin]] }
        if {[$box yMax] >= [$die yMax]} { return [list north [$box xMin]] }
        return [list inside 0]
    }
    return [list none 0]
}

set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_side $bterm] side place
    if {[string match s_axis_* $name]} {
        set ok [expr {$side eq "west"}]
    } elseif {[string match m_axis_* $name]} {
        set ok [expr {$side eq "east"}]
    } elseif {$name in {clk rst_n}} {
        set ok [expr {$side eq "south" && $place >= $spine_west && $place <= $spine_east}]
    } else {
        set ok [expr {$side eq "south" && $place < $west_limit}]
    }
    if {!$ok} { lappend misplaced "$name $side" }
}
verdict [expr {![llength $misplaced]}] pin_sides \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 7] "; "] : "streams west and east, clk and rst_n under the spine, the rest under the west strip, none north"}]

# --------------------------------------------------------------
#  Scan chains
# --------------------------------------------------------------

# A chain is followed from its scan_in port through scan flops (SCD
# to Q) and lockup latches (D to Q) to the gate of its scan_out port.
# Between them the search passes repair buffers and inverter pairs. Repair
# can hang a chain link deep in the inverter tree of a high-fanout net (ten
# levels were seen), so the search goes up to 32 cells deep.
proc next_stage {net} {
    set frontier [list [list $net 0]]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set following {}
        foreach item $frontier {
            lassign $item current parity
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} { return [list flop $inst $parity] }
                if {$master eq $::lockup_latch && $pin eq "D"} { return [list latch $inst $parity] }
                if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} { return [list gate $inst $parity] }
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    lappend following [list [[$inst findITerm X] getNet] $parity]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend following [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
                }
            }
        }
        set frontier $following
    }
    return {}
}

proc scan_port_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} { set next [[[$iterm getInst] findITerm X] getNet] }
            if {[string match sg13g2_inv_* $master]} { set next [[[$iterm getInst] findITerm Y] getNet] }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set lengths {}
set problems {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend problems "scan_in\[$chain\] missing"; continue }
    set net [$port getNet]
    set length 0
    set root ""
    set latch_since_change 0
    set last ""
    for {set steps 0} {$steps < 100000} {incr steps} {
        lassign [next_stage $net] kind object inverted
        if {$kind eq ""} { lappend problems "chain $chain breaks after $length flops"; break }
        if {$inverted} { lappend problems "chain $chain inverts before [$object getName]" }
        if {$kind eq "gate"} {
            set port [scan_port_of [[$object findITerm X] getNet]]
            if {$port ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at '$port'" }
            break
        }
        if {$kind eq "flop"} {
            set domain [clock_root [$object findITerm CLK]]
            if {$root ne "" && $domain ne $root && !$latch_since_change} {
                lappend problems "chain $chain goes from $root to $domain at [$object getName] without a lockup latch"
            }
            set root $domain
            set latch_since_change 0
            set last $object
            incr length
        } else {
            set latch_since_change 1
        }
        set net [[$object findITerm Q] getNet]
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
}
set flop_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_flop_map]} { incr flop_total }
}
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} { incr plain }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict [expr {[llength $lengths] == $scan_chains && $spread <= 1 && ![llength $problems] && $chained == $flop_total && !$plain}] scan_chains \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$scan_chains chains of [lsort -integer -unique $lengths] flops, $chained of $flop_total scan flops chained, $plain plain flops"}]

# --------------------------------------------------------------
#  Scan links
# --------------------------------------------------------------

# Each link of the chain order file is followed back from its scan
# input to the source that the file gives it. At most two cells may
# stand between them, hold buffers and repeaters included. A scan_in
# port's own buffer counts as one.
set chain_file [expr {[info exists env(CHECK_CHAINS)] && $env(CHECK_CHAINS) ne "" ? $env(CHECK_CHAINS) : "$env(FLOW_DIR)/scan_chains.txt"}]

proc link_depth {source sink pin} {
    set block [ord::get_db_block]
    set inst [$block findInst $sink]
    if {$inst eq "NULL"} { return "no cell $sink" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return "$sink/$pin unconnected" }
    for {set depth 0} {$depth <= 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $source} { return $depth }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "no driver of [$net getName]" }
        set cell [$driver getInst]
        if {[$cell getName] eq $source} { return $depth }
        set input [$cell findITerm A]
        set master [[$cell getMaster] getName]
        if {$input eq "NULL" || !([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                                  [string match sg13g2_dlygate* $master])} {
            return "reaches [$cell getName] ($master), not $source"
        }
        set net [$input getNet]
    }
    return "more than 32 cells from $source"
}

if {[catch {read_scan_links $chain_file} links]} {
    verdict 0 scan_links "cannot read the chain order: $links"
} else {
    set depths {}
    set faults {}
    foreach link $links {
        lassign $link source sink pin
        set depth [link_depth $source $sink $pin]
        if {![string is integer -strict $depth]} {
            lappend faults "$source -> $sink: $depth"
            continue
        }
        dict incr depths $depth
        if {$depth > $scan_link_depth} { lappend faults "$source -> $sink/$pin through $depth cells" }
    }
    set spread [join [lmap {depth count} [lsort -integer -stride 2 $depths] { expr {"$count at $depth"} }] ", "]
    verdict [expr {![llength $faults] && [dict size $depths]}] scan_links \
        [expr {[llength $faults] ? "[llength $faults] of [llength $links] links ($spread): [join [lrange $faults 0 4] {; }]" :
               "[llength $links] links of $chain_file, cells between source and scan input: $spread (limit $scan_link_depth)"}]
}

# --------------------------------------------------------------
#  Routing layers
# --------------------------------------------------------------

set signal_top [lindex [split $signal_layers -] end]
set clock_top  [lindex [split $clock_layers -] end]
set top_level  [[[[ord::get_db] getTech] findLayer $signal_top] getRoutingLevel]
set high_wires 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
        }
    }
}
verdict [expr {$signal_top eq "Metal5" && $clock_top eq "Metal5" && !$high_wires}] routing_layers \
    "signal $signal_layers, clock $clock_layers, $high_wires signal pins above $signal_top"

# On a routed layout no signal wire or via may use a layer above
# the top signal layer. The DEF's NETS section is searched, since
# the supply grid in SPECIALNETS uses the top metals.
if {$routed} {
    set handle [open $layout]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    set end   [string first "\nEND NETS" $text $start]
    if {$start < 0 || $end < 0} {
        verdict 0 routed_layers "no NETS section in $layout"
    } else {
        set above [lmap layer [[[ord::get_db] getTech] getLayers] {
            expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level ? [$layer getName] : [continue]}
        }]
        set nets [string range $text $start $end]
        set count 0
        foreach layer $above { incr count [regexp -all "\\m$layer\\M" $nets] }
        set routed_wires [regexp -all {\+ ROUTED } $nets]
        verdict [expr {$routed_wires > 0 && !$count}] routed_layers \
            "$routed_wires routed nets, $count wire segments on [join $above {, }]"
    }
    unset -nocomplain text nets
}

if {$failures} {
    puts "FAIL check_floorplan: $failures failed on $layout"
    exit 1
}
puts "PASS check_floorplan: $layout"
exit 0
