# ==============================================================
#  settings.tcl   ECO 1 settings for the functional ECO stage
# ==============================================================

# --------------------------------------------------------------
#  Changed registers
# --------------------------------------------------------------

# Registers whose next state the patch changes, as regular
# expressions on the resynthesized netlist's names. The sequence
# counter is new, and bits 63:60 of each record now load it.
set eco_registers {
    {^u_result\.sequence_number\[\d+\]\$}
    {^u_result\.record\[\d+\]\[6[0-3]\]\$}
}

# Prefix of every cell and net that the stage adds
set eco_prefix      eco1

# A cone net whose complement alone is in the release gets this
# inverter on the release net.
set eco_inverter    sg13g2_inv_1

# --------------------------------------------------------------
#  Clock and scan
# --------------------------------------------------------------

set eco_clock_port  clk
set eco_clock_pin   CLK

# Chain 0 is one flop longer than the others, so new flops go into
# chains 1 to 7, one a chain.
set eco_scan_chains {1 2 3 4 5 6 7}

# --------------------------------------------------------------
#  Placement
# --------------------------------------------------------------

# Each new cell opens the nearest run of filler that is wide enough
# for it and this margin (um), so that the placer finds a gap beside
# its place.
set eco_gap_margin  0.96
