# ==============================================================
#  setup.tcl   DLU block settings by stage
# ==============================================================

# --------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------

set core_aspect        1.5
# Clock tree, repair, hold cells, spare groups and the scan_en tree
# added 10.72% to the scan-swapped netlist's cell area on the routed
# trial of release 2.2's function at 6.666 ns (run 46).
set core_utilization   0.56
set cell_growth        0.1072
set core_width         $env(CORE_WIDTH)
set core_height        $env(CORE_HEIGHT)
set die_margin_x       9.60
set die_margin_y       7.56

set spine_width        80.0
set group_gap          10.0
set west_share         0.55
set macro_halo         5.0
set macro_pattern      {RM_IHPSG13_2P_*}

set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal2

# --------------------------------------------------------------
#  Scan
# --------------------------------------------------------------

set scan_chains        8
set sync_first_stage   {*stage1*}

# scan_en tree, leaf buffers first. The delay cells at the head of
# the tck and ring_clk branch cover the tester's 1.0 ns clock skew
# in shift.
set enable_buffers     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set enable_port_buffer sg13g2_buf_16
set enable_delay_cell  sg13g2_dlygate4sd3_1
set enable_delay_count 2
set enable_slow_roots  {tck ring_clk}
set enable_repeat_length 2000

# Core reset tree from the synchronizer's bypass mux
set reset_source       u_reset_sync.u_bypass
set reset_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# --------------------------------------------------------------
#  Spare cells
# --------------------------------------------------------------

# A fix may spend 5% of the 6.666 ns period at 0.75 ps/um of added
# wire, out to a group and back, so every cell stays within 222 um of
# a group. The names flop, tiehi and the tielo cells are used by
# flow/spares.tcl.
set spare_pitch        200.0
set spare_reach        222.0
set spare_clearance    15.0
set spare_cells {
    inv_1  sg13g2_inv_1
    inv_2  sg13g2_inv_1
    nand2  sg13g2_nand2_1
    nor2   sg13g2_nor2_1
    aoi21  sg13g2_a21oi_1
    oai21  sg13g2_o21ai_1
    mux2   sg13g2_mux2_1
    buf    sg13g2_buf_4
    flop   sg13g2_sdfrbpq_1
}
set spare_ties {
    tielo_1  sg13g2_tielo
    tielo_2  sg13g2_tielo
    tiehi    sg13g2_tiehi
}

# --------------------------------------------------------------
#  Placement and repair
# --------------------------------------------------------------

set place_density      0.55
set setup_margin       0.05
set recover_margin     0.25
set hold_margin        0.08
set sram_hold_margin   0.1
set tie_span           20.0

# Hold uncertainty of the SDC, to which the memories' margin is added
set hold_uncertainty   0.05
