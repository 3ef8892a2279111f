# ==============================================================
#  setup.tcl   DLU block settings by stage
# ==============================================================

# --------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------

set core_aspect        1.5
# Clock tree, repair and hold cells added 4.9% to the scan-swapped
# netlist's cell area on the routed layout.
set core_utilization   0.56
set cell_growth        0.05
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

# --------------------------------------------------------------
#  Placement and repair
# --------------------------------------------------------------

set place_density      0.55
set setup_margin       0.05
set recover_margin     0.25
set hold_margin        0.05
set sram_hold_margin   0.1
set tie_span           20.0

# Hold uncertainty of the SDC, to which the memories' margin is added
set hold_uncertainty   0.05
