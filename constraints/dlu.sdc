# ==============================================================
#  dlu.sdc   DLU constraints shared by every mode
# ==============================================================
#
# A mode file sets sdc_mode, test_mode_value, scan_en_value and the
# three periods before it sources this file.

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

if {$sdc_mode eq "shift"} {
    # scan_en is left free in shift, so that its tree to every SE pin
    # is timed against the port budget like scan_in. Chain 0 starts
    # with the TAP's flops, so its input counts from tck.
    set tap_chain_input [get_ports {scan_in[0]}]
    set core_chain_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set_input_delay  {*}$tap_clock  -max 20.0 $tap_chain_input
    set_input_delay  {*}$tap_clock  -min 0.0  $tap_chain_input
    set_input_delay  {*}$core_clock -max 20.0 $core_chain_inputs
    set_input_delay  {*}$core_clock -min 0.0  $core_chain_inputs
    set_output_delay {*}$core_clock -max 20.0 $scan_outputs
    set_output_delay {*}$core_clock -min 0.0  $scan_outputs

    # The tester strobes scan_out only once scan_en has been steady for
    # a whole shift cycle, so a change of scan_en has two cycles to pass
    # the output gates. The scan testbench asserts this at every strobe.
    set_multicycle_path -setup 2 -from [get_ports scan_en] -to $scan_outputs
    set_multicycle_path -hold  1 -from [get_ports scan_en] -to $scan_outputs
} else {
    # Outside shift scan_out is held at 0 by scan_en, and scan_in
    # reaches only SCD pins that capture nothing. scan_in is bounded
    # by one core period so that those pins stay timed. The layout flow
    # gives it the 20 ns that shift leaves it instead, so that repair
    # does not speed up the long wires from the pins to the chains.
    set scan_in_bound [expr {$sdc_mode eq "flow" ? 20.0 : $clk_period}]
    set_max_delay -ignore_clock_latency $scan_in_bound -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
}

if {$sdc_mode eq "flow"} {
    # The layout flow leaves scan_en free, so that shift paths are
    # repaired at the core period. The placement stage builds its tree
    # and holds it from repair, and the limit here keeps the tree's
    # delay in view; the budget itself belongs to the shift mode.
    set_max_delay 5.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]

    # The core reset leaves the synchronizer for about 200 reset pins
    # all over the die. The placement stage builds its tree, since
    # repair under a bound gave 1.8 to 2.2 ns from run to run against
    # the 2.0 ns of the plan. The 3.0 ns count from the clock edge at
    # stage2 and hold clock-to-Q, recovery and uncertainty, which
    # leaves about 2.0 ns for the tree. Sign-off keeps the recovery and
    # removal checks at the core period.
    set_max_delay 3.0 -from [get_cells {u_reset_sync.stage2*}]
}

# --------------------------------------------------------------
#  Clock domain crossings
# --------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    # The tester shifts with one waveform on clk, ring_clk and tck, so
    # the chain links between them are synchronous paths. Its pin skew
    # between the three clocks is added to their uncertainty.
    set tester_skew 1.0
    foreach from {clk ring_clk tck} {
        foreach to {clk ring_clk tck} {
            if {$from eq $to} continue
            set setup_uncertainty [expr {$to eq "clk" ? 0.2 : 1.5}]
            set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {$setup_uncertainty + $tester_skew}]
            set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold  [expr {0.05 + $tester_skew}]
        }
    }

    # The functional crossings stay asynchronous. Their D inputs are
    # not selected while scan_en is high, and capture pulses one domain
    # at a time, so their hold across the clocks is never used. Each
    # endpoint below is the first stage of a dlu_sync pair or a register
    # loaded from a qualified holding register.
    set core_from_ring [get_pins {u_ring.u_req_sync.stage1*/D u_store.ratio*/D u_store.first*/D
                                  u_store.last*/D u_store.multiplier*/D u_store.short_range*/D}]
    set core_from_tap  [get_pins {u_tap.u_request_sync.stage1*/D}]
    set ring_from_core [get_pins {u_ring.u_ack_sync.stage1*/D u_ring.u_reload_sync.stage1*/D}]
    set tap_from_core  [get_pins {u_tap.u_done_sync.stage1*/D u_tap.dr*/D}]
    set_false_path -hold -from [get_clocks ring_clk] -to $core_from_ring
    set_false_path -hold -from [get_clocks tck]      -to $core_from_tap
    set_false_path -hold -from [get_clocks clk]      -to $ring_from_core
    set_false_path -hold -from [get_clocks clk]      -to $tap_from_core
} else {
    # Every crossing between the core and the ring or the TAP passes a
    # dlu_sync pair or a holding register qualified by one. The wire
    # from the launching register is bounded by one core period, and
    # the hold check across the unrelated edges is removed.
    foreach other {ring_clk tck} {
        set_max_delay -ignore_clock_latency $clk_period -from [get_clocks $other] -to [get_clocks clk]
        set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks $other]
        set_false_path -hold -from [get_clocks $other] -to [get_clocks clk]
        set_false_path -hold -from [get_clocks clk] -to [get_clocks $other]
    }
}
