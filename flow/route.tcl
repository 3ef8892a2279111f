# ==============================================================
#  route.tcl   Detailed routing stage and fill
# ==============================================================

source [file join [file dirname [info script]] common.tcl]

load_stage grt {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_file

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $flow_dir/grt.guide

file mkdir $flow_dir/reports/route

# --------------------------------------------------------------
#  Fill
# --------------------------------------------------------------

# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------
#  Detailed route
# --------------------------------------------------------------

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $flow_dir/reports/route/drc.rpt -droute_time_limit $route_time_limit
check_antennas -report_file $flow_dir/reports/route/antenna.rpt

# --------------------------------------------------------------
#  Save
# --------------------------------------------------------------

save_stage route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route.spef
read_spef $flow_dir/route.spef
report_stage route
report_tree route
