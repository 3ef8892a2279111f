# ==============================================================
#  settings.tcl   Flow settings by stage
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
#  Floorplan
# --------------------------------------------------------------

set core_aspect        1.5
set core_utilization   0.56
set cell_growth        0.10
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
set scan_flop_map      {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set lockup_latch       sg13g2_dllrq_1
set scan_out_gate      sg13g2_and2_1
set scan_port_buffer   sg13g2_buf_2
set tie_high           {sg13g2_tiehi L_HI}
set sync_first_stage   {*stage1*}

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
#  Placement
# --------------------------------------------------------------

set place_density      0.55
set setup_margin       0.05
set dont_use_cells     $env(DONT_USE_CELLS)

# --------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------

set cts_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer    sg13g2_buf_16
set cts_cluster_size   8
set cts_max_skew       0.15
set sram_clock_pins    {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_clock_buffer  sg13g2_buf_8
set sram_clock_delay   sg13g2_dlygate4sd3_1
set sram_clock_lead    {0.8 1.0}
set hold_margin        0.05
set sram_hold_margin   0.1

# Hold uncertainty of the SDC, to which the memories' margin is added
set hold_uncertainty   0.05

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
