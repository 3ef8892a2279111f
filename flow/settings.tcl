# ==============================================================
#  settings.tcl   Flow settings by stage, then the block's own
# ==============================================================

# --------------------------------------------------------------
#  Kit
# --------------------------------------------------------------

set platform_dir   $env(PLATFORM_DIR)

set tech_lef       $env(TECH_LEF)
set cell_lef       $env(CELL_LEF)
set sram_lef       $env(SRAM_LEF)
set cell_lib_slow  $env(CELL_LIB_SLOW)
set sram_lib_slow  $env(SRAM_LIB_SLOW)
set cell_lib_fast  $env(CELL_LIB_FAST)
set sram_lib_fast  $env(SRAM_LIB_FAST)
set cell_gds       $env(CELL_GDS)
set sram_gds       $env(SRAM_GDS)

set site           CoreSite
set row_height     3.78
set site_width     0.48

# --------------------------------------------------------------
#  Scan
# --------------------------------------------------------------

set scan_flop_map      {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set lockup_latch       sg13g2_dllrq_1
set scan_out_gate      sg13g2_and2_1
set scan_port_buffer   sg13g2_buf_16
set tie_high           {sg13g2_tiehi L_HI}
set scan_link_depth    2
set scan_hold_cell     sg13g2_dlygate4sd3_1
set scan_room_buffer   sg13g2_buf_2
set scan_room_slack    0.5

# Liberty's default_max_fanout
set fanout_limit       8

# --------------------------------------------------------------
#  Power grid
# --------------------------------------------------------------

set rail_width         0.44
set metal5_width       2.0
set metal5_pitch       37.8
set metal5_offset      1.89
set top1_width         2.2
set top1_pitch         75.6
set top1_offset        13.6
set top2_width         2.2
set top2_pitch         75.6
set top2_offset        13.6

# --------------------------------------------------------------
#  Cells barred from use
# --------------------------------------------------------------

set dont_use_cells     $env(DONT_USE_CELLS)

# --------------------------------------------------------------
#  Routing
# --------------------------------------------------------------

set signal_layers      Metal2-Metal5
set clock_layers       Metal3-Metal5
set layer_adjustment   {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_bottom_layer Metal1
set route_top_layer    Metal5
set route_time_limit   3600
set antenna_diode      sg13g2_antennanp
set antenna_margin     10
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# --------------------------------------------------------------
#  Block
# --------------------------------------------------------------

source [file join [file dirname [info script]] $env(DESIGN_TOP) setup.tcl]
