# ==============================================================
#  settings.tcl   Flow settings by stage
# ==============================================================

# --------------------------------------------------------------
#  Kit
# --------------------------------------------------------------

set platform_dir   $env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef       $env(TECH_LEF)
set cell_lef       $env(CELL_LEF)
set sram_lef       $env(SRAM_LEF)
set cell_lib_slow  $env(CELL_LIB_SLOW)
set sram_lib_slow  $env(SRAM_LIB_SLOW)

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
#  Routing
# --------------------------------------------------------------

set signal_layers      Metal2-Metal5
set clock_layers       Metal3-Metal5
set layer_adjustment   {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# --------------------------------------------------------------
#  Placement
# --------------------------------------------------------------

set place_density      0.55
set setup_margin       0.05
set dont_use_cells     $env(DONT_USE_CELLS)
