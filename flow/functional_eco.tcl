# ==============================================================
#  functional_eco.tcl   Functional ECO on the routed release layout
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join $block_dir eco.tcl]
source $env(ECO_SETTINGS)

set report_dir $flow_dir/reports/eco1
set work_dir   $flow_dir/eco1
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
read_db $env(ECO_START)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
#  Parasitics as sign-off extracts them
# --------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# The cut resistances are changed for the extraction alone, so that
# the saved database keeps the technology as it was read. Each
# extraction is read under a name of its own and the scenes are
# defined on it again: once repair has estimated parasitics from the
# global route, a SPEF read again under the old name leaves those
# estimates in force.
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
        read_spef -name ${name}_$corner $scaled
        file delete $scaled
    }
    foreach mode $::eco_modes {
        foreach corner $::eco_corners {
            define_scene ${mode}_$corner -mode $mode -spef ${name}_$corner \
                -liberty [list [set ::cell_lib_$corner] [set ::sram_lib_$corner]]
        }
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
    if {!$found} { error "eco1: no *C_UNIT line in $source" }
}

# --------------------------------------------------------------
#  Modes and scenes
# --------------------------------------------------------------

set ::clock_tree_built 1
foreach mode $eco_modes {
    set_mode $mode
}
extract_corners start
foreach mode $eco_modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
}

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

# --------------------------------------------------------------
#  Layout procedures
# --------------------------------------------------------------

# Cells by master and place, nets by the pins they join
proc layout_snapshot {} {
    set cells {}
    set nets  {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    list $cells $nets
}

# Nets whose pins changed, or whose cells were resized or moved
proc changed_nets {cells_before nets_before cells_after nets_after} {
    set changed {}
    dict for {name pins} $nets_after {
        set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            set cell [lindex $pin 0]
            if {!$moved && [dict exists $cells_before $cell] && [dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
                set moved 1
            }
        }
        if {$moved} { lappend changed $name }
    }
    return $changed
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Where a net is driven from: its driving cell or its port
proc driver_place {net} {
    set driver [net_driver $net]
    if {$driver ne ""} { return [center [$driver getInst]] }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

proc is_buffer {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# The net that a signal starts on, above its repair buffers
proc signal_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "eco1: no root above [$net getName]"
}

# A signal's root and the nets behind its buffers. Delay cells and
# nets that only feed scan inputs stay out, so that no functional
# load lands on a hold buffer or a scan link.
proc signal_copies {root} {
    set copies [list $root]
    set queue  [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                lappend queue $next
                set functional 0
                foreach load [$next getITerms] {
                    if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} { set functional 1 }
                }
                if {$functional || [llength [$next getBTerms]]} { lappend copies $next }
            }
        }
    }
    return $copies
}

# Release nets of the same function as a signal, each with its
# buffered copies
proc signal_nets {signal} {
    set roots [expr {[dict exists $::equal_roots $signal] ? [dict get $::equal_roots $signal] : [list $signal]}]
    lsort -unique [concat {*}[lmap root $roots { signal_copies $root }]]
}

# The net of a signal with room under the fanout limit that is
# driven nearest to a place, or the nearest net if all are full
proc pick_copy {signal place} {
    nearest_net [signal_nets $signal] $place
}

# A port's own net is taken only when no other net carries the
# signal, because sign-off wants a buffer between a port and logic.
proc nearest_net {nets place} {
    set inside [lmap net $nets { expr {[llength [$net getBTerms]] ? [continue] : $net} }]
    if {[llength $inside]} { set nets $inside }
    set best ""
    set best_full ""
    foreach net $nets {
        set from [driver_place $net]
        set length [expr {$from eq "" ? 0 : [distance $from $place]}]
        if {$best_full eq "" || $length < [lindex $best_full 1]} { set best_full [list $net $length] }
        if {[net_loads $net] >= $::fanout_limit} continue
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $net $length] }
    }
    if {$best eq ""} {
        incr ::full_copies
        return [lindex $best_full 0]
    }
    return [lindex $best 0]
}

proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

# --------------------------------------------------------------
#  New netlist
# --------------------------------------------------------------

# Cells of a flat netlist as name -> {master {pin net ...}}, with
# escaped names written plainly
proc read_netlist {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set cells {}
    foreach {match master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
        if {[$::db findMaster $master] eq "NULL"} continue
        set pins {}
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
            dict set pins $pin [string range $net [string equal [string index $net 0] "\\"] end]
        }
        dict set cells [string range $name [string equal [string index $name 0] "\\"] end] [list $master $pins]
    }
    return $cells
}

proc pin_direction {master pin} {
    if {![dict exists $::directions $master $pin]} {
        set mterm [[$::db findMaster $master] findMTerm $pin]
        if {$mterm eq "NULL"} { error "eco1: $master has no pin $pin" }
        dict set ::directions $master $pin [$mterm getIoType]
    }
    dict get $::directions $master $pin
}

# Flops of either netlist, lockup latches and memories
proc is_register {master} {
    expr {[dict exists $::scan_flop_map $master] || $master in [dict values $::scan_flop_map] ||
          $master eq $::lockup_latch || [[$::db findMaster $master] isBlock]}
}

set directions {}
set netlist [read_netlist $env(ECO_NETLIST)]
set drivers {}
dict for {name cell} $netlist {
    lassign $cell master pins
    dict for {pin net} $pins {
        if {[pin_direction $master $pin] eq "OUTPUT"} { dict set drivers $net [list $name $pin] }
    }
}

# --------------------------------------------------------------
#  Functional match
# --------------------------------------------------------------

# Nets of the new cones are matched by function to release nets, by
# random simulation of both netlists with registers, ports and
# memory outputs as free inputs. Each cone stops at the nets that the
# release already has, and sign-off's equivalence check proves it.
write_verilog $work_dir/start.v
set match_file $work_dir/cone_match.txt
set output [exec python3 [file join [file dirname [info script]] .. scripts cone_match.py] \
    --layout $work_dir/start.v --netlist $env(ECO_NETLIST) --liberty $cell_lib_slow \
    --registers {*}$eco_registers --clock-pin $eco_clock_pin --out $match_file 2>@1]
regsub -all -line {^cone_match: } $output "eco1: " output
puts $output
set match_record [lrange [split [string trim $output] \n] end-1 end]

set equal_nets {}
set complement_nets {}
set handle [open $match_file]
while {[gets $handle line] >= 0} {
    set nets [lassign $line net decision]
    switch $decision {
        exact    { dict set equal_nets $net $nets }
        inverted { dict set complement_nets $net $nets }
    }
}
close $handle

set targets {}
foreach name [dict keys $netlist] {
    foreach pattern $eco_registers {
        if {[regexp $pattern $name]} { lappend targets $name; break }
    }
}
puts "eco1: [dict size $netlist] cells in the new netlist, [llength $targets] changed registers"
if {![llength $targets]} { error "eco1: no changed register matches" }

# --------------------------------------------------------------
#  New registers
# --------------------------------------------------------------

lassign [layout_snapshot] cells_start nets_start
global_route -start_incremental

# A register missing from the layout is created as the scan flop of
# its master, with its outputs on nets of their own.
set new_cells {}
set new_registers {}
set new_names {}
foreach name $targets {
    if {[$block findInst [layout_name $name]] ne "NULL"} continue
    lassign [dict get $netlist $name] master pins
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master]] [layout_name $name]]
    dict for {pin net} $pins {
        if {[pin_direction $master $pin] ne "OUTPUT"} continue
        set output [$block findNet [layout_name $net]]
        if {$output eq "NULL"} { set output [odb::dbNet_create $block [layout_name $net]] }
        [$inst findITerm $pin] connect $output
    }
    lappend new_cells $inst
    lappend new_registers $inst
    dict set new_names $name $inst
}
puts "eco1: [llength $new_registers] registers added as [dict get $scan_flop_map sg13g2_dfrbpq_1]"

# --------------------------------------------------------------
#  Reference places
# --------------------------------------------------------------

# Each gate of a cone is first put at the mean place of the changed
# registers that it feeds. New registers take the place of the
# registers that their outputs reach.
proc mark_cone {net place visited} {
    upvar $visited seen
    if {![dict exists $::drivers $net]} return
    lassign [dict get $::drivers $net] name pin
    if {[dict exists $seen $name]} return
    dict set seen $name 1
    lassign [dict get $::netlist $name] master pins
    if {[is_register $master]} {
        if {[dict exists $::new_names $name]} { dict lappend ::reference $name $place }
        return
    }
    dict lappend ::reference $name $place
    dict for {input net} $pins {
        if {[pin_direction $master $input] ne "OUTPUT"} { mark_cone $net $place seen }
    }
}

proc mean_place {places} {
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

proc target_inputs {name} {
    lassign [dict get $::netlist $name] master pins
    set inputs {}
    dict for {pin net} $pins {
        if {$pin ne $::eco_clock_pin && [pin_direction $master $pin] ne "OUTPUT"} { lappend inputs $pin $net }
    }
    return $inputs
}

set reference {}
foreach pass {placed new} {
    foreach name $targets {
        set inst [$block findInst [layout_name $name]]
        if {($inst in $new_registers) != ($pass eq "new")} continue
        if {$pass eq "placed"} {
            set place [center $inst]
        } elseif {[dict exists $reference $name]} {
            set place [mean_place [dict get $reference $name]]
        } else {
            error "eco1: new register $name feeds no changed register"
        }
        dict set reference $name [list $place]
        set seen {}
        foreach {pin net} [target_inputs $name] { mark_cone $net $place seen }
    }
}
dict for {name inst} $new_names { dict set reference $inst [dict get $reference $name] }

# --------------------------------------------------------------
#  Cones
# --------------------------------------------------------------

# A signal of the new netlist as a layout net: a release net of the
# same function, an inverter on a release net of the opposite one, a
# register's output, a port or a new gate. Buffers of the new netlist
# are passed through, and a tie becomes a tie cell of its own at each
# load.
proc signal_of {net} {
    if {[dict exists $::signals $net]} { return [dict get $::signals $net] }
    if {[dict exists $::equal_nets $net]} {
        set signal [release_signal [dict get $::equal_nets $net]]
    } elseif {[dict exists $::complement_nets $net]} {
        set signal [build_inverter $net [release_signal [dict get $::complement_nets $net]]]
    } elseif {![dict exists $::drivers $net]} {
        set bterm [$::block findBTerm $net]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco1: $net is neither driven nor a port" }
        set signal [$bterm getNet]
    } else {
        lassign [dict get $::drivers $net] name pin
        lassign [dict get $::netlist $name] master pins
        if {[is_register $master]} {
            set inst [$::block findInst [layout_name $name]]
            if {$inst eq "NULL"} { error "eco1: register $name is not in the layout" }
            set signal [[$inst findITerm $pin] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set signal [signal_of [dict get $pins A]]
        } elseif {[string match sg13g2_tie* $master]} {
            set signal [list tie $master $pin]
        } else {
            set signal [build_gate $name $pin]
        }
    }
    dict set ::signals $net $signal
    return $signal
}

# Equal release nets as one signal, named by the first one's root
proc release_signal {names} {
    set roots {}
    foreach name $names {
        set net [$::block findNet [layout_name $name]]
        if {$net eq "NULL"} { error "eco1: release net $name is not in the layout" }
        lappend roots [signal_root $net]
    }
    set roots [lsort -unique $roots]
    set signal [lindex $roots 0]
    dict set ::equal_roots $signal $roots
    return $signal
}

proc same_signal {net signal} {
    expr {[signal_root $net] in [signal_nets $signal]}
}

proc build_inverter {net signal} {
    lassign [dict get $::drivers $net] name
    set number [incr ::eco_count]
    set inst [odb::dbInst_create $::block [$::db findMaster $::eco_inverter] "${::eco_prefix}_cell_$number"]
    set place [mean_place [dict get $::reference $name]]
    dict set ::reference $inst [list $place]
    set output [odb::dbNet_create $::block "${::eco_prefix}_net_${number}_Y"]
    [$inst findITerm Y] connect $output
    connect_signal [$inst findITerm A] $signal $place
    lappend ::new_cells $inst
    incr ::built
    return $output
}

proc connect_signal {iterm signal place} {
    if {[lindex $signal 0] eq "tie"} {
        lassign $signal tie master pin
        set number [incr ::eco_count]
        set inst [odb::dbInst_create $::block [$::db findMaster $master] "${::eco_prefix}_tie_$number"]
        set net  [odb::dbNet_create $::block "${::eco_prefix}_tie_net_$number"]
        [$inst findITerm $pin] connect $net
        $iterm connect $net
        lappend ::new_cells $inst
        dict set ::reference $inst [list $place]
        return
    }
    $iterm connect [pick_copy $signal $place]
}

proc build_gate {name output_pin} {
    lassign [dict get $::netlist $name] master pins
    set inputs {}
    dict for {pin net} $pins {
        if {[pin_direction $master $pin] ne "OUTPUT"} { dict set inputs $pin [signal_of $net] }
    }
    set number [incr ::eco_count]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] "${::eco_prefix}_cell_$number"]
    set place [mean_place [dict get $::reference $name]]
    dict set ::reference $inst [list $place]
    set result ""
    dict for {pin net} $pins {
        if {[pin_direction $master $pin] eq "OUTPUT"} {
            set output [odb::dbNet_create $::block "${::eco_prefix}_net_${number}_$pin"]
            [$inst findITerm $pin] connect $output
            dict set ::signals $net $output
            if {$pin eq $output_pin} { set result $output }
        } else {
            connect_signal [$inst findITerm $pin] [dict get $inputs $pin] $place
        }
    }
    lappend ::new_cells $inst
    incr ::built
    return $result
}

set signals     {}
set equal_roots {}
set swept       {}
set built       0
set eco_count   0
set full_copies 0

# Each changed input of a target register is driven from its new
# cone. The nets that it leaves are swept afterwards.
set seeds {}
set rewired 0
foreach name $targets {
    set inst  [$block findInst [layout_name $name]]
    set place [mean_place [dict get $reference $name]]
    foreach {pin net} [target_inputs $name] {
        set signal [signal_of $net]
        set iterm  [$inst findITerm $pin]
        set current [$iterm getNet]
        if {$current ne "NULL"} {
            if {[lindex $signal 0] ne "tie" && [same_signal $current $signal]} continue
            set driver [net_driver [signal_root $current]]
            if {[lindex $signal 0] eq "tie" && $driver ne "" && [[[$driver getInst] getMaster] getName] eq [lindex $signal 1]} continue
            $iterm disconnect
            lappend seeds [$current getName]
        }
        connect_signal $iterm $signal $place
        incr rewired
    }
}
puts "eco1: cones of [llength $targets] registers: $built gates added, $rewired register inputs rewired"
if {$full_copies} { puts "eco1: $full_copies loads put on a signal whose nets were all at the fanout limit" }

# --------------------------------------------------------------
#  Dead cells
# --------------------------------------------------------------

# Cells whose outputs reach no load any more, from the nets that the
# registers left, back through their cones. Registers and memories
# stay.
proc sweep_dead {seeds} {
    set removed {}
    set queue $seeds
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$::block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [net_loads $net]} continue
        set driver [net_driver $net]
        if {$driver eq ""} {
            if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $master]} continue
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] && ([net_loads $other] || [llength [$other getBTerms]])} { set used 1 }
            if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
        }
        if {$used} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
        lappend removed [list [$inst getName] $master]
        lappend ::swept [$inst getName]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
        }
        lappend queue {*}$inputs
    }
    return $removed
}

set removed [sweep_dead [lsort -unique $seeds]]
set removed_masters {}
foreach cell $removed { dict incr removed_masters [lindex $cell 1] }
puts "eco1: [llength $removed] dead cells removed ([join [lmap {master count} $removed_masters { expr {"$count $master"} }] {, }])"

# --------------------------------------------------------------
#  Placement
# --------------------------------------------------------------

# New cells move towards the mean of the cells that they connect to,
# a few rounds over, from their reference places. Nets of more than
# a fanout limit of pins pull no cell.
proc settle_places {cells} {
    set places {}
    foreach inst $cells { dict set places $inst [mean_place [dict get $::reference $inst]] }
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $cells {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > $::fanout_limit + 1} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {[dict exists $places $cell]} {
                        lappend points [dict get $places $cell]
                    } elseif {[$cell getPlacementStatus] ne "NONE"} {
                        lappend points [center $cell]
                    }
                }
            }
            if {[llength $points]} { dict set places $inst [mean_place $points] }
        }
    }
    return $places
}

# Runs of abutting filler cells in a row, as {xmin xmax y cells},
# in buckets of a square grid by their centres
proc filler_runs {size} {
    set rows {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set buckets {}
    dict for {y cells} $rows {
        set run {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 inst
            if {[llength $run] && [lindex $run 1] == $x0} {
                lset run 1 $x1
                lset run 3 end+1 $inst
                continue
            }
            if {[llength $run]} { dict lappend buckets [run_bucket $run $size] $run }
            set run [list $x0 $x1 $y [list $inst]]
        }
        if {[llength $run]} { dict lappend buckets [run_bucket $run $size] $run }
    }
    return $buckets
}

proc run_bucket {run size} {
    lassign $run x0 x1 y
    list [expr {($x0 + $x1) / 2 / $size}] [expr {$y / $size}]
}

# The fillers of a run that free a gap of a given width, from the
# one nearest to a column outwards
proc run_gap {run x width} {
    set cells [lindex $run 3]
    set nearest 0
    set best ""
    foreach inst $cells {
        set box [$inst getBBox]
        set length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
        if {$best eq "" || $length < $best} { set best $length; set nearest [lsearch -exact $cells $inst] }
    }
    set first $nearest
    set last  $nearest
    set free [[[lindex $cells $nearest] getMaster] getWidth]
    while {$free < $width && ($first > 0 || $last < [llength $cells] - 1)} {
        if {$last < [llength $cells] - 1} {
            incr last
            incr free [[[lindex $cells $last] getMaster] getWidth]
        } else {
            incr first -1
            incr free [[[lindex $cells $first] getMaster] getWidth]
        }
    }
    lrange $cells $first $last
}

# Cells go to their places. For each, the nearest run of filler that
# is wide enough is opened by its own width and a margin, and the
# detailed placer moves only the new cells: every other cell is
# locked and released afterwards. Filler goes back once routing is
# done.
proc legalize_cells {places} {
    set size [expr {round(10.0 * $::dbu)}]
    set buckets [filler_runs $size]
    set fillers 0
    dict for {inst place} $places {
        lassign $place x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set width [expr {[$master getWidth] + round($::eco_gap_margin * $::dbu)}]
        set column [expr {$x / $size}]
        set row    [expr {$y / $size}]
        set chosen ""
        for {set ring 0} {$ring < 100 && $chosen eq ""} {incr ring} {
            set best ""
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets [list $i $j]]} continue
                    foreach run [dict get $buckets [list $i $j]] {
                        lassign $run x0 x1 run_y
                        if {$x1 - $x0 < $width} continue
                        set length [expr {abs(max($x0, min($x, $x1)) - $x) + abs($run_y - $y)}]
                        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length [list $i $j] $run] }
                    }
                }
            }
            if {$best ne ""} { set chosen $best }
        }
        if {$chosen eq ""} { error "eco1: no free run of filler near [$inst getName]" }
        lassign $chosen length key run
        set runs [dict get $buckets $key]
        dict set buckets $key [lreplace $runs [lsearch -exact $runs $run] [lsearch -exact $runs $run]]
        foreach filler [run_gap $run $x $width] {
            odb::dbInst_destroy $filler
            incr fillers
        }
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $places $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    set moved {0.0 none}
    dict for {inst place} $places {
        set length [expr {[distance [center $inst] $place] / double($::dbu)}]
        if {$length > [lindex $moved 0]} { set moved [list $length [$inst getName]] }
    }
    puts [format "eco1: %d cells legalized, %d filler cells taken out, farthest %.1f um from its place (%s)" \
        [dict size $places] $fillers {*}$moved]
}

legalize_cells [settle_places $new_cells]

# --------------------------------------------------------------
#  Clock
# --------------------------------------------------------------

# The clock root of a net through buffers and inverters alone, with
# the number of inversions, or nothing behind any other cell
proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Leaf nets of the tree: nets of register clock pins driven by a
# buffer straight from the clock port, without a clock gate
set leaves {}
set scan_masters [dict values $scan_flop_map]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || $inst in $new_registers} continue
    set net [[$inst findITerm $eco_clock_pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [net_driver $net]
    set ok [expr {$driver ne "" && [clock_source $net] eq [list $eco_clock_port 0]}]
    dict set leaves [$net getName] [expr {$ok ? $net : ""}]
}
foreach inst $new_registers {
    set best ""
    dict for {name net} $leaves {
        if {$net eq "" || [net_loads $net] >= $fanout_limit} continue
        set length [distance [driver_place $net] [center $inst]]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $net $length] }
    }
    if {$best eq ""} { error "eco1: no leaf of the $eco_clock_port tree has room for [$inst getName]" }
    lassign $best net length
    [$inst findITerm $eco_clock_pin] connect $net
    puts [format "eco1: %s on %s (%s, %d loads), %.1f um away" [$inst getName] [$net getName] \
        [[[net_driver $net] getInst] getName] [net_loads $net] [expr {$length / double($dbu)}]]
}

# --------------------------------------------------------------
#  Scan
# --------------------------------------------------------------

# The chain order file as a list of chains, each {header members},
# with every member as {name root}; lockup latches keep their whole
# line as root.
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) length (\d+) (\S+) (\S+)$} $line -> chain length port_in port_out]} {
            lappend chains [list [list $chain $port_in $port_out] {}]
        } elseif {[regexp {^  (\S+) (\S+)$} $line -> name root]} {
            lset chains end 1 end+1 [list $name $root]
        } elseif {[regexp {^  (\S+) (lockup .*)$} $line -> name root]} {
            lset chains end 1 end+1 [list $name $root]
        } else {
            close $handle
            error "$path: unparsed line '$line'"
        }
    }
    close $handle
    return $chains
}

proc write_chains {chains path} {
    set handle [open $path w]
    foreach chain $chains {
        lassign $chain header members
        lassign $header number port_in port_out
        set length [llength [lsearch -all -inline -not -index 1 -glob $members "lockup *"]]
        puts $handle "chain $number length $length $port_in $port_out"
        foreach member $members { puts $handle "  [join $member]" }
    }
    close $handle
}

# The cheapest place of a flop in one chain: between two neighbouring
# flops of its clock, where it adds the least wire
proc best_insertion {members flop root} {
    set place [center $flop]
    set best ""
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        lassign [lindex $members $index] first first_root
        lassign [lindex $members [expr {$index + 1}]] second second_root
        if {$first_root ne $root || $second_root ne $root} continue
        set a [center [scan_link_cell $first]]
        set b [center [scan_link_cell $second]]
        set cost [expr {[distance $a $place] + [distance $place $b] - [distance $a $b]}]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $index $cost] }
    }
    return $best
}

# Every flop gets a chain of its own, in the assignment of least
# added wire
proc assign_chains {flops chains used} {
    if {![llength $flops]} { return [list {} 0] }
    set flops [lassign $flops flop]
    set best ""
    foreach chain $::eco_scan_chains {
        if {$chain in $used} continue
        set insertion [dict get $::insertions $flop $chain]
        if {$insertion eq ""} continue
        lassign [assign_chains $flops $chains [concat $used $chain]] rest cost
        if {$rest eq "none"} continue
        set total [expr {$cost + [lindex $insertion 1]}]
        if {$best eq "" || $total < [lindex $best 1]} { set best [list [concat [list $flop $chain] $rest] $total] }
    }
    if {$best eq ""} { return [list none 0] }
    return $best
}

set chains [read_chains $env(ECO_CHAINS)]
# Scan enable comes from the leaves of its own tree, the nets that
# already drive the scan enable of release flops. The port reaches
# that tree through a hold delay cell, which signal_copies does not
# pass.
set enable_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || $inst in $new_registers} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} { dict set enable_nets $net 1 }
}
set insertions {}
foreach flop $new_registers {
    set net [nearest_net [dict keys $enable_nets] [center $flop]]
    [$flop findITerm SCE] connect $net
    puts [format "eco1: %s scan enable on %s (%d loads)" [$flop getName] [$net getName] [net_loads $net]]
    foreach chain $eco_scan_chains {
        set members [lindex $chains [lsearch -index {0 0} $chains $chain] 1]
        dict set insertions $flop $chain [best_insertion $members $flop $eco_clock_port]
    }
}
lassign [assign_chains $new_registers $chains {}] assignment cost
if {$assignment eq "none"} { error "eco1: no room for [llength $new_registers] flops in chains $eco_scan_chains" }

# The flop takes the link's place: its scan input goes where the
# link began, and the link's own cells now start at its output.
foreach {flop chain} $assignment {
    set position [lsearch -index {0 0} $chains $chain]
    set members [lindex $chains $position 1]
    lassign [dict get $insertions $flop $chain] index added
    set source [lindex $members $index 0]
    set sink   [lindex $members [expr {$index + 1}] 0]
    set source_net [scan_link_source $source]
    set sink_pin [[scan_link_cell $sink] findITerm SCD]
    lassign [scan_link_path $sink_pin $source_net] own depth
    if {$depth eq ""} { error "eco1: the link $source -> $sink does not reach its source" }
    set top [expr {[llength $own] ? [[lindex $own end] findITerm A] : $sink_pin}]
    set start_net [$top getNet]
    $top disconnect
    $top connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $start_net
    lset chains $position 1 [linsert $members [expr {$index + 1}] [list [$flop getName] $eco_clock_port]]
    puts [format "eco1: %s into chain %d between %s and %s, %.1f um more wire" [$flop getName] $chain $source $sink \
        [expr {$added / double($dbu)}]]
}
set chain_file $flow_dir/scan_chains.txt
write_chains $chains $chain_file
puts "eco1: chain lengths [lmap chain $chains { expr {[llength [lsearch -all -inline -not -index 1 -glob [lindex $chain 1] "lockup *"]]} }]"

# --------------------------------------------------------------
#  Routing
# --------------------------------------------------------------

# Touched nets lose their wires and are routed again. Filler goes
# back into the windows that placement opened.
proc route_touched {cells_before nets_before} {
    lassign [layout_snapshot] cells_after nets_after
    set touched [changed_nets $cells_before $nets_before $cells_after $nets_after]
    foreach name $touched {
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    filler_placement $::fill_cells
    global_connect
    detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -output_drc $::report_dir/drc.rpt -droute_time_limit $::route_time_limit
    set handle [open $::report_dir/drc.rpt]
    set drc [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "eco1: [llength $touched] nets routed again, $drc routing violations"
    list $touched $drc
}

lassign [route_touched $cells_start $nets_start] touched drc
set rerouted $touched
set typical [extract_corners routed]
set edited [scene_figures]

# --------------------------------------------------------------
#  Repair
# --------------------------------------------------------------

# As in the release's ECO stage, each kind is repaired only where a
# scene misses it, and the scan links are put back afterwards.
set needed {}
dict for {scene figures} $edited {
    lassign $figures setup hold slew capacitance fanout
    if {$setup < $eco_setup_margin} { dict set needed setup 1 }
    if {$hold < $eco_hold_margin}   { dict set needed hold 1 }
    if {$slew}        { dict set needed slew 1 }
    if {$capacitance} { dict set needed capacitance 1 }
    if {$fanout}      { dict set needed fanout 1 }
}
set repairs [lmap kind $eco_repairs { expr {[dict exists $needed $kind] ? $kind : [continue]} }]

if {![llength $repairs]} {
    puts "eco1: nothing to repair"
    set after $edited
} else {
    puts "eco1: repairing [join $repairs {, }]"
    lassign [layout_snapshot] cells_before nets_before
    global_route -start_incremental
    if {[llength [lsearch -all -inline -regexp $repairs {^(slew|capacitance|fanout)$}]]} {
        repair_design
    }
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
    }
    restore_scan_links $chain_file $fanout_limit
    if {"hold" in $repairs} {
        repair_timing -hold -hold_margin $eco_hold_margin
        fold_scan_links $chain_file $scan_link_depth $scan_hold_cell $eco_hold_margin $fanout_limit
    }

    set repaired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne $master} {
            dict set repaired $inst [center $inst]
        }
    }
    legalize_cells $repaired
    lassign [route_touched $cells_before $nets_before] touched drc
    set rerouted [lsort -unique [concat $rerouted $touched]]
    set typical [extract_corners repaired]
    set after [scene_figures]
}

check_antennas -report_file $report_dir/antenna.rpt

# --------------------------------------------------------------
#  Record
# --------------------------------------------------------------

lassign [layout_snapshot] cells_end nets_end
set added   {}
set resized {}
set moved   {}
dict for {name cell} $cells_end {
    if {![dict exists $cells_start $name]} {
        dict lappend added [lindex $cell 0] $name
    } elseif {[lindex [dict get $cells_start $name] 0] ne [lindex $cell 0]} {
        lappend resized $name
    } elseif {[dict get $cells_start $name] ne $cell} {
        lappend moved $name
    }
}
set lost [lmap name [dict keys $cells_start] { expr {[dict exists $cells_end $name] ? [continue] : $name} }]
set added_count [llength [concat {*}[dict values $added]]]

foreach {kind check} {setup max hold min} {
    set report [open $report_dir/$kind.rpt w]
    close $report
    foreach scene [dict keys $after] {
        report_checks -path_delay $check -scenes $scene -group_path_count 5 -digits 3 >> $report_dir/$kind.rpt
    }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set changes [open $report_dir/changes.txt w]
dict for {master names} $added {
    foreach name $names { puts $changes "added    $master $name" }
}
foreach cell $removed { puts $changes "removed  [lindex $cell 1] [lindex $cell 0]" }
foreach name $resized { puts $changes "resized  [lindex [dict get $cells_end $name] 0] $name" }
foreach name $moved   { puts $changes "moved    $name" }
foreach name $rerouted { puts $changes "rerouted $name" }
close $changes

set summary [open $report_dir/summary.txt w]
puts $summary "eco1: [llength $targets] changed registers, [llength $new_registers] of them new; $built gates built"
foreach line $match_record { puts $summary $line }
puts $summary "eco1: $added_count cells added, [llength $lost] removed, [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets routed again, $drc routing violations"
puts $summary "eco1: added [join [lmap {master names} $added { expr {"[llength $names] $master"} }] {, }]"
puts $summary "eco1: repaired [expr {[llength $repairs] ? [join $repairs {, }] : {nothing}}]"
set worst [lindex [lsort -real -index {1 0} [lmap {scene figures} $edited { list $scene $figures }]] 0]
puts $summary [format "eco1: before repair, worst setup %.3f ns (%s), worst hold %.3f ns, %d slew, %d capacitance, %d fanout violations over all scenes" \
    [lindex $worst 1 0] [lindex $worst 0] \
    [tcl::mathfunc::min {*}[lmap {scene figures} $edited { lindex $figures 1 }]] \
    {*}[lmap index {2 3 4} { tcl::mathop::+ {*}[lmap {scene figures} $edited { lindex $figures $index }] }]]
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

write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog $flow_dir/final.v
file copy -force $typical $flow_dir/final.spef
