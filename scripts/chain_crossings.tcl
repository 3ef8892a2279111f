# ==============================================================
#  chain_crossings.tcl   Scan links between clock domains in shift
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common.tcl

set corner $env(CHECK_CORNER)
set layout $env(CHECK_DEF)
set spef   $env(CHECK_SPEF)
set chains $env(SCAN_CHAINS)

set failures 0
proc verdict {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

foreach file [list $layout $spef $chains $sdc_file] {
    if {![file readable $file]} {
        puts "FAIL chain-crossings: $file missing"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set cell_lib_$corner]
read_liberty [set sram_lib_$corner]
read_def $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file

# --------------------------------------------------------------
#  Chain order
# --------------------------------------------------------------

# Each chain is a list of {name clock} for flops and
# {name lockup from to} for latches, in shift order.
set order {}
set file [open $chains]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) (\S+) (\S+)$} $line -> chain length input output]} {
        dict set order $chain input $input
        dict set order $chain output $output
        dict set order $chain cells {}
    } elseif {[regexp {^  (\S+) lockup (\S+) -> (\S+)$} $line -> name from to]} {
        dict with order $chain { lappend cells [list $name lockup $from $to] }
    } elseif {[regexp {^  (\S+) (\S+)$} $line -> name clock]} {
        dict with order $chain { lappend cells [list $name $clock] }
    } else {
        puts "FAIL chain-crossings: unread line in $chains: $line"
        exit 1
    }
}
close $file

# --------------------------------------------------------------
#  Links
# --------------------------------------------------------------

proc unescape {name} { string map {\\ {}} $name }

proc pin_clocks {pin} {
    lsort -unique [lmap clock [get_property [get_pins $pin] clocks] { get_property $clock name }]
}

# Worst slack of each kind into one pin, with the clock that
# launched it, or an empty list where no path is timed.
proc link_slack {to kind} {
    set paths [find_timing_paths -to [get_pins $to] -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} { return {} }
    set path [lindex $paths 0]
    set launch [get_property [get_property $path startpoint_clock] name]
    list [get_property $path slack] $launch
}

proc report_link {name to} {
    foreach kind {max min} check {setup hold} {
        set found [link_slack $to $kind]
        if {$found eq {}} {
            verdict 0 $name "no $check path timed into $to"
            continue
        }
        lassign $found slack launch
        verdict [expr {$slack >= 0}] $name [format "%s %+.3f ns from %s into %s" $check $slack $launch $to]
    }
}

set latches 0
dict for {chain data} $order {
    set cells [dict get $data cells]
    set previous_clock ""
    set pending ""
    foreach cell $cells {
        lassign $cell name kind from to
        set name [unescape $name]
        if {$kind eq "lockup"} {
            incr latches
            set gate [pin_clocks $name/GATE_N]
            verdict [expr {$gate eq [list $from] && $from eq $previous_clock}] "chain $chain $name" \
                "gate clock $gate, listed $from -> $to after a $previous_clock flop"
            report_link "chain $chain $name" $name/D
            set pending [list $name $to]
            continue
        }
        set clock $kind
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            if {$pending eq "" || [lindex $pending 1] ne $clock} {
                verdict 0 "chain $chain $name" "$previous_clock to $clock with no lockup latch"
            } else {
                report_link "chain $chain [lindex $pending 0] -> $name" $name/SCD
            }
        }
        set pending ""
        set previous_clock $clock
    }
}

# --------------------------------------------------------------
#  Scan enable
# --------------------------------------------------------------

# Worst slack into the SE pins, and the longest or shortest delay
# from the port to any of them, which sets the tester's timing.
proc enable_paths {kind} {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_pins -hierarchical */SCE] -path_delay $kind \
                   -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return {} }
    set slack [get_property [lindex $paths 0] slack]
    set extreme ""
    foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
        set points [get_property $path points]
        set delay [expr {[get_property $path arrival] - [get_property [lindex $points 0] arrival]}]
        if {$extreme eq "" || ($kind eq "max" ? $delay > $extreme : $delay < $extreme)} {
            set extreme $delay
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    list $slack $extreme $endpoint [llength $paths]
}

foreach kind {max min} check {setup hold} word {longest shortest} {
    set found [enable_paths $kind]
    if {$found eq {}} {
        verdict 0 scan_en "no $check path timed from scan_en to an SE pin"
        continue
    }
    lassign $found slack delay endpoint count
    verdict [expr {$slack >= 0}] scan_en [format "%s %+.3f ns over %d SE pins, %s delay from the port %.3f ns to %s" \
        $check $slack $count $word $delay $endpoint]
}

puts [format "note: %d lockup latches in %d chains at the %s corner" $latches [dict size $order] $corner]
if {$failures} {
    puts "FAIL chain-crossings: $failures problems"
    exit 1
}
puts "PASS chain-crossings"
