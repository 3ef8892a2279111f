# ==============================================================
#  grt.tcl   Global routing stage with antenna repair
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage cts {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_file

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $flow_dir/reports/grt

# --------------------------------------------------------------
#  Global route
# --------------------------------------------------------------

global_route -congestion_report_file $flow_dir/reports/grt/congestion.rpt
estimate_parasitics -global_routing

# --------------------------------------------------------------
#  Repair on global routes
# --------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $recover_margin
restore_scan_links $flow_dir/scan_chains.txt $fanout_limit $scan_room_buffer $scan_room_slack
repair_hold
fold_scan_links $flow_dir/scan_chains.txt $scan_link_depth $scan_hold_cell $hold_margin $fanout_limit \
    $scan_room_buffer $scan_room_slack
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/grt/congestion.rpt
estimate_parasitics -global_routing

# --------------------------------------------------------------
#  Antennas
# --------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $flow_dir/reports/grt/antenna.rpt

# The guides are written once repair has settled the nets, since a
# buffer that repair removes leaves a guide for a net that is gone.
write_guides $flow_dir/grt.guide
estimate_parasitics -global_routing
save_stage grt
report_stage grt
report_tree grt
