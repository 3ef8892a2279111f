# ==============================================================
#  dlu.sdc   DLU constraints shared by every mode
# ==============================================================
#
# A mode file sets test_mode_value, scan_en_value and the three
# periods before it sources this file.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
#  Clocks
# --------------------------------------------------------------

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck      -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -setup 1.5  [get_clocks {ring_clk tck}]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------
#  Mode
# --------------------------------------------------------------

# An empty value leaves the pin free, as the layout flow does so
# that shift paths and the scan_en tree are repaired too.
if {$test_mode_value ne ""} { set_case_analysis $test_mode_value [get_ports test_mode] }
if {$scan_en_value ne ""}   { set_case_analysis $scan_en_value   [get_ports scan_en] }

# --------------------------------------------------------------
#  Derates
# --------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# --------------------------------------------------------------
#  Drivers and loads
# --------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --------------------------------------------------------------
#  Spectrum input (clk)
# --------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set s_axis_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set s_axis_outputs [get_ports s_axis_tready]

set_input_delay  {*}$core_clock -max 3.4 $s_axis_inputs
set_input_delay  {*}$core_clock -min 0.0 $s_axis_inputs
set_output_delay {*}$core_clock -max 3.4 $s_axis_outputs
set_output_delay {*}$core_clock -min 0.0 $s_axis_outputs

# --------------------------------------------------------------
#  Result output (clk)
# --------------------------------------------------------------

set m_axis_inputs  [get_ports m_axis_tready]
set m_axis_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

set_input_delay  {*}$core_clock -max 3.8 $m_axis_inputs
set_input_delay  {*}$core_clock -min 0.0 $m_axis_inputs
set_output_delay {*}$core_clock -max 3.8 $m_axis_outputs
set_output_delay {*}$core_clock -min 0.0 $m_axis_outputs

# --------------------------------------------------------------
#  Core reset
# --------------------------------------------------------------

# rst_n is asynchronous and enters through dlu_reset_sync (directly
# in test mode). Its paths are bounded by one core period instead of
# a recovery check against an unrelated launch.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# No hold or removal check: the release is not timed against clk.
set_false_path -hold -from [get_ports rst_n]

# --------------------------------------------------------------
#  Configuration ring (ring_clk) and TAP (tck)
# --------------------------------------------------------------

set ring_clock   [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_rst_n ring_en ring_si}]
set ring_outputs [get_ports ring_so]

set tap_clock    [at_mean_arrival tck]
set tap_inputs   [get_ports {trst_n tms tdi}]
set tap_outputs  [get_ports tdo]

if {$test_mode_value eq "1"} {
    # The tester holds the ring and TAP inputs steady and strobes
    # neither ring_so nor tdo while the chains shift or capture. The
    # ports are taken as asynchronous there, bounded by their own
    # clock's period with no hold check.
    foreach {period inputs outputs} [list $ring_period $ring_inputs $ring_outputs                                           $tck_period  $tap_inputs  $tap_outputs] {
        set_max_delay -ignore_clock_latency $period -from $inputs
        set_false_path -hold -from $inputs
        set_max_delay -ignore_clock_latency $period -to $outputs
        set_false_path -hold -to $outputs
    }
} else {
    set_input_delay  {*}$ring_clock -max 20.0 $ring_inputs
    set_input_delay  {*}$ring_clock -min 0.0  $ring_inputs
    set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
    set_output_delay {*}$ring_clock -min 0.0  $ring_outputs

    set_input_delay  {*}$tap_clock -max 20.0 $tap_inputs
    set_input_delay  {*}$tap_clock -min 0.0  $tap_inputs
    set_output_delay {*}$tap_clock -max 20.0 $tap_outputs
    set_output_delay {*}$tap_clock -min 0.0  $tap_outputs
}

# --------------------------------------------------------------
#  Scan
# --------------------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$scan_en_value eq "1"} {
    set_input_delay  {*}$core_clock -max 20.0 $scan_inputs
    set_input_delay  {*}$core_clock -min 0.0  $scan_inputs
    set_output_delay {*}$core_clock -max 20.0 $scan_outputs
    set_output_delay {*}$core_clock -min 0.0  $scan_outputs
} else {
    # Outside shift scan_out is held at 0 by scan_en, and scan_in
    # reaches only SCD pins that capture nothing. scan_in is bounded
    # by one core period so that those pins stay timed.
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
}

if {$scan_en_value eq ""} {
    # The layout flow leaves scan_en free, so that its tree is built
    # and shift paths are repaired at the core period. Its own budget
    # belongs to the shift mode.
    set_false_path -from [get_ports scan_en]
}

# --------------------------------------------------------------
#  Clock domain crossings
# --------------------------------------------------------------

# Every crossing between the core and the ring or the TAP passes a
# dlu_sync pair or a holding register qualified by one. The wire
# from the launching register is bounded by one core period, and the
# hold check across the unrelated edges is removed.
foreach other {ring_clk tck} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks $other] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks $other]
    set_false_path -hold -from [get_clocks $other] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks $other]
}
