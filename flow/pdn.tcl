# ==============================================================
#  pdn.tcl   Power grid stage
# ==============================================================

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# --------------------------------------------------------------
#  Supply nets
# --------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
#  Core grid
# --------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------
#  Memory grid
# --------------------------------------------------------------

# The memories bring VDD!, VDDARRAY! and VSS! up on Metal4 columns.
# Metal5 straps across each memory pick them up and join the core
# grid on TopMetal1.
set memory_masters [lsort -unique [lmap inst [get_cells -filter "ref_name =~ $macro_pattern" *] { get_property $inst ref_name }]]
define_pdn_grid -macro -name memory -cells $memory_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary

add_pdn_stripe -grid memory -layer Metal5 -width $metal5_width -pitch 18.9 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------
#  Feed points
# --------------------------------------------------------------

# Each rail is fed at the core centre and at the centre of each
# quadrant, on the TopMetal2 strap of that net nearest the point.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0 [$core xMin]; set x1 [$core xMax]; set y0 [$core yMin]; set y1 [$core yMax]
set points [list \
    [list [expr {($x0 + $x1) / 2}]       [expr {($y0 + $y1) / 2}]] \
    [list [expr {(3 * $x0 + $x1) / 4}]   [expr {(3 * $y0 + $y1) / 4}]] \
    [list [expr {($x0 + 3 * $x1) / 4}]   [expr {(3 * $y0 + $y1) / 4}]] \
    [list [expr {(3 * $x0 + $x1) / 4}]   [expr {($y0 + 3 * $y1) / 4}]] \
    [list [expr {($x0 + 3 * $x1) / 4}]   [expr {($y0 + 3 * $y1) / 4}]]]

set sources [open $flow_dir/power_sources.txt w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set feeds {}
    foreach point $points {
        lassign $point px py
        set best ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
                if {$px < [$box xMin] || $px > [$box xMax]} continue
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$best eq "" || abs($cy - $py) < abs($best - $py)} { set best $cy }
            }
        }
        lappend feeds [format {["TopMetal2", %.3f, %.3f]} [expr {$px / double($dbu)}] [expr {$best / double($dbu)}]]
    }
    puts $sources "sources.$net_name = \[[join $feeds {, }]\]"
}
close $sources

save_stage pdn
