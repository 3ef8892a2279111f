# ==============================================================
#  metal_eco.tcl   Metal-only ECO: spare cells rewired
# ==============================================================

source [file join [file dirname [info script]] common.tcl]

set work_dir   $flow_dir/eco3
set report_dir $flow_dir/reports/eco3
file mkdir $work_dir $report_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $env(ECO_START)
source $env(ECO_TABLE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
#  Connection helpers
# --------------------------------------------------------------

set changed [dict create]
set cut     [dict create]

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco3: no instance $name" }
    return $inst
}

# Moves one pin to a net, or off every net for an empty name. The
# spare groups' tie nets are dont_touch, which is lifted for the move
# only.
proc move_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco3: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isSpecial] || [$old getSigType] in {POWER GROUND CLOCK}} {
            error "eco3: [$inst getName]/$pin is on [$old getName], which the ECO may not change"
        }
        dict set ::cut [$old getName] 1
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    if {$net_name eq ""} return
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco3_* $net_name]} { error "eco3: no net $net_name" }
        set net [odb::dbNet_create $::block $net_name]
        $net setSigType SIGNAL
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    dict set ::changed [$net getName] 1
}

# A spare cell is free while every input is on a tie net of its own
# group and no output drives a net.
proc spare_free {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp "^spare_${group}_(tielo_\\d_out|high)\$" [$net getName]]} { return 0 }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The nearest free spare of a kind to the mean place of the anchors,
# which are instances or cells of the table taken before. A kind may
# name its group (aoi21/23).
proc nearest_spare {kind anchors} {
    set group {\d+}
    if {[regexp {^(\w+)/(\d+)$} $kind -> kind group]} {}
    set x 0
    set y 0
    foreach name $anchors {
        if {[dict exists $::taken $name]} { set name [dict get $::taken $name] }
        lassign [[find_instance $name] getLocation] ax ay
        incr x $ax
        incr y $ay
    }
    set x [expr {$x / [llength $anchors]}]
    set y [expr {$y / [llength $anchors]}]
    set best ""
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_${group}_${kind}(_\\d)?\$" [$inst getName]] || ![spare_free $inst]} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0] ||
            ($distance == [lindex $best 0] && [$inst getName] < [[lindex $best 1] getName])} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} { error "eco3: no free spare $kind" }
    return $best
}

# --------------------------------------------------------------
#  Release pins that change net
# --------------------------------------------------------------

set cells_before [llength [$block getInsts]]

foreach row $eco_pins {
    lassign $row name pin net
    move_pin [find_instance $name] $pin $net
    puts "eco3: pin $name/$pin to [expr {$net eq "" ? "no net" : $net}]"
}

# --------------------------------------------------------------
#  Clock pins
# --------------------------------------------------------------

# A clock pin leaves its leaf net, whose wiring stays for the other
# sinks. The branch to the pin is cut from the DEF afterwards.
if {[info exists eco_clock_pins]} {
    foreach row $eco_clock_pins {
        lassign $row name pin net_name
        set iterm [[find_instance $name] findITerm $pin]
        set old [$iterm getNet]
        if {$old eq "NULL" || [$old getSigType] ne "CLOCK"} { error "eco3: $name/$pin is not on a clock net" }
        dict set cut [$old getName] 1
        $iterm disconnect
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco3_* $net_name]} { error "eco3: no net $net_name" }
            set net [odb::dbNet_create $block $net_name]
        }
        $net setSigType CLOCK
        $iterm connect $net
        dict set changed [$net getName] 1
        puts "eco3: clock pin $name/$pin from [$old getName] to $net_name"
    }
}

# --------------------------------------------------------------
#  Spare cells
# --------------------------------------------------------------

set taken [dict create]
set used [open $report_dir/spares.txt w]
puts $used [format "%-14s %-6s %-18s %6s %12s" cell kind spare group distance_um]
foreach row $eco_cells {
    lassign $row name kind anchors connections
    lassign [nearest_spare $kind $anchors] distance spare
    regexp {^spare_(\d+)_} [$spare getName] -> group

    # Spare cells stay dont_touch, which is lifted for the rewiring only
    $spare setDoNotTouch 0
    foreach {pin net} $connections {
        move_pin $spare $pin $net
    }
    $spare setDoNotTouch 1
    dict set taken $name [$spare getName]
    puts $used [format "%-14s %-6s %-18s %6s %12.1f" $name $kind [$spare getName] $group [expr {double($distance) / $dbu}]]
    puts "eco3: $name is [$spare getName], [format %.1f [expr {double($distance) / $dbu}]] um from its logic"
}
close $used

if {[llength [$block getInsts]] != $cells_before} { error "eco3: the instance count changed" }

# --------------------------------------------------------------
#  Changed nets
# --------------------------------------------------------------

# A net that gains or loses a pin is routed again with every other net
# held, and its wires are destroyed here. A clock net that only loses
# pins keeps its wiring but for the branches to them, so that no other
# sink moves.
foreach name [dict keys $cut] {
    if {[dict exists $changed $name] || [[$block findNet $name] getSigType] ne "CLOCK"} {
        dict set changed $name 1
        dict unset cut $name
    }
}
set names [lsort [dict keys $changed]]
set list [open $work_dir/changed_nets.txt w]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts "eco3: $name is left with one pin"
    }
    puts $list $name
}
close $list
puts "eco3: [llength $names] changed nets"

set list [open $work_dir/cut_nets.txt w]
foreach name [lsort [dict keys $cut]] {
    puts $list $name
}
close $list
puts "eco3: [dict size $cut] clock nets lose branches"

write_db  $work_dir/patched.odb
write_def $work_dir/patched.def
