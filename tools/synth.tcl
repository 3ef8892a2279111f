# ==============================================================
#  synth.tcl   Synthesis of the DLU with gatesyn
# ==============================================================

set top      $env(DESIGN_TOP)
set out_dir  $env(SYNTH_DIR)
set sources  $env(RTL_FILES)

# --------------------------------------------------------------
#  Libraries
# --------------------------------------------------------------

read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)

read_liberty $env(CELL_LIB_SLOW)
read_liberty $env(SRAM_LIB_SLOW)

# Only sg13g2_dfrbpq_1 is left for registers, so that the scan swap
# maps every flop to sg13g2_sdfrbpq_1 one for one.
set_dont_use $env(DONT_USE_CELLS)

set_thread_count $env(THREADS)

# Registers without a reset tie RESET_B high. Eight such pins share a
# buffer behind one tie cell, where layout would give each its own.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -group 8

# --------------------------------------------------------------
#  Design
# --------------------------------------------------------------

foreach assignment $env(TOP_PARAMETERS) {
    read_rtl -parameter $assignment
}
read_rtl -top $top -include rtl $sources

# Registers are kept by name for the register-level checks.
set_reset_inputs {rst_n ring_rst_n trst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir [file dirname $env(SDC_FILE)] $env(SDC_FILE)

# --------------------------------------------------------------
#  Build
# --------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/dlu.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area      > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
