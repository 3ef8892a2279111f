# ==============================================================
#  check_views.tcl   Timing views against the flat block
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set side       $env(VIEW_SIDE)
set mode       $env(VIEW_MODE)
set corner     $env(VIEW_CORNER)
set design_top $env(DESIGN_TOP)
set work_dir   $env(VIEW_WORK)
set mode_sdc   $env(VIEW_SDC)
set kind       [string toupper [lindex [split $corner _] 0]]
set results    $work_dir/${mode}_$corner.block
set wrapper    $work_dir/${design_top}_wrapper.v

# Ports timed against a clock in each mode, and their direction
set checked_ports {
    func    {s_axis_tdata[0] input  s_axis_tready output  m_axis_tready input  m_axis_tvalid output
             ring_si input  ring_so output  tdi input  tdo output}
    mbist   {s_axis_tdata[0] input  s_axis_tready output  m_axis_tready input  m_axis_tvalid output
             ring_si input  ring_so output  tdi input  tdo output}
    capture {s_axis_tdata[0] input  s_axis_tready output  m_axis_tready input  m_axis_tvalid output}
    shift   {scan_in[1] input  scan_in[7] input  scan_out[0] output  scan_out[7] output}
}

# Ports whose block timing rests on an exception that the view does
# not carry as written. They are timed and printed as notes only.
set exception_ports {
    func    {rst_n input  scan_in[1] input}
    mbist   {rst_n input  scan_in[1] input}
    capture {rst_n input  scan_in[1] input  ring_si input  tdo output}
    shift   {rst_n input  scan_in[0] input  ring_si input  tdo output}
}

# Linear interpolation in the view's tables strays up to 5.5 ps from
# the curve through the neighbouring index points at the slews and
# loads these ports see, and the view's lumped port load moves the
# port driver by under 2 ps. 10 ps covers both at every corner.
set tolerance 0.010

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] check-views: $text"
    if {!$ok} { incr ::failures }
}

proc give_up {text} {
    puts "FAIL check-views: $text"
    exit 1
}

# --------------------------------------------------------------
#  Port times
# --------------------------------------------------------------

# An input gives the latest (or earliest) arrival at the port that
# meets its check, an output the arrival at the port. Neither moves
# with the port's external delay, which the view and the block
# reference differently (the block against its mean clock arrival).
proc port_time {port direction delay} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 20 -endpoint_path_count 20]
    }
    set worst ""
    foreach end $ends {
        # An output is compared on its clock-to-output paths. The path
        # from scan_en to scan_out has two cycles in the block, which
        # the view cannot carry.
        if {$direction eq "output" && [[get_property $end startpoint] is_top_level_port]} continue
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} { return "" }
    set slack  [get_property $worst slack]
    set points [get_property $worst points]
    if {$direction eq "output"} {
        return [get_property [lindex $points end] arrival]
    }
    set arrival [get_property [lindex $points 0] arrival]
    expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}
}

if {![dict exists $checked_ports $mode]} { give_up "no ports listed for mode $mode" }
set ports [dict get $checked_ports $mode]
set noted [dict get $exception_ports $mode]

if {[catch {
    set ::clock_tree_built 1

    # ----------------------------------------------------------
    #  Flat block
    # ----------------------------------------------------------

    if {$side eq "block"} {
        set layout $env(CHECK_DEF)
        set spef   $env(VIEW_SPEF)
        foreach file [list $layout $spef $mode_sdc] {
            if {![file readable $file]} { give_up "$file missing" }
        }
        read_lef $tech_lef
        read_lef $cell_lef
        read_lef $sram_lef
        read_liberty $env(CELL_LIB_$kind)
        read_liberty $env(SRAM_LIB_$kind)
        read_def $layout
        read_spef $spef
        read_sdc $mode_sdc

        set out [open $results w]
        foreach {port direction} [concat $ports $noted] {
            foreach delay {max min} {
                puts $out [list $port $delay [port_time $port $direction $delay]]
            }
        }
        close $out

        # The wrapper has the block's ports, bus by bus, and one
        # instance of the view.
        set widths {}
        set directions {}
        foreach port [get_ports *] {
            set direction [get_property $port direction]
            if {$direction ni {input output}} continue
            set name [get_full_name $port]
            set base $name
            set bit -1
            regexp {^(.*)\[(\d+)\]$} $name -> base bit
            if {![dict exists $widths $base] || $bit > [dict get $widths $base]} { dict set widths $base $bit }
            dict set directions $base $direction
        }
        set out [open $wrapper w]
        puts $out "module ${design_top}_wrapper ([join [dict keys $widths] {, }]);"
        dict for {base top} $widths {
            set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
            puts $out "  [dict get $directions $base] $range$base;"
        }
        set connections [lmap base [dict keys $widths] { format ".%s(%s)" $base $base }]
        puts $out "  $design_top u_view ([join $connections {, }]);"
        puts $out "endmodule"
        close $out
        puts "check-views: $mode $corner block timed, [llength [get_ports *]] ports"
        exit 0
    }

    # ----------------------------------------------------------
    #  View in the wrapper
    # ----------------------------------------------------------

    set view $env(VIEW_LIB)
    foreach file [list $view $results $wrapper $mode_sdc] {
        if {![file readable $file]} { give_up "$file missing" }
    }
    read_liberty $env(CELL_LIB_$kind)
    read_liberty $view
    read_verilog $wrapper
    link_design ${design_top}_wrapper
    if {[get_cells -quiet u_view] eq "" || [get_property [get_cells u_view] ref_name] ne $design_top} {
        give_up "$view holds no cell $design_top"
    }
    read_sdc $mode_sdc

    set block_times {}
    set in [open $results r]
    while {[gets $in line] >= 0} {
        if {[catch {llength $line} count] || $count != 3} { give_up "unreadable line in $results: $line" }
        lassign $line port delay value
        dict set block_times "$port $delay" $value
    }
    close $in

    set label [dict create max late min early]
    foreach {port direction} [concat $ports $noted] {
        set checked [expr {[lsearch -exact $ports $port] >= 0}]
        foreach delay {max min} {
            set what [expr {$direction eq "input" ? "required" : "arrival"}]
            set text "$mode $corner $port [dict get $label $delay] $what"
            if {![dict exists $block_times "$port $delay"]} {
                verdict 0 "$text: not in $results"
                continue
            }
            set block_time [dict get $block_times "$port $delay"]
            set view_time  [port_time $port $direction $delay]
            if {!$checked} {
                set shown [lmap time [list $block_time $view_time] {
                    expr {$time eq "" ? "untimed" : [format "%.3f ns" $time]}
                }]
                puts "note check-views: $text: block [lindex $shown 0], view [lindex $shown 1], exception not compared"
                continue
            }
            if {$block_time eq "" || $view_time eq ""} {
                set missing [expr {$block_time eq "" ? "block" : "view"}]
                verdict 0 "$text: no timed path in the $missing"
                continue
            }
            set difference [expr {$view_time - $block_time}]
            verdict [expr {abs($difference) <= $tolerance}] [format "%s: block %.3f ns, view %.3f ns, %+.1f ps (tolerance %.0f ps)" \
                $text $block_time $view_time [expr {$difference * 1000}] [expr {$tolerance * 1000}]]
        }
    }
} message]} {
    give_up "$mode $corner $side: $message"
}

exit [expr {$failures ? 1 : 0}]
