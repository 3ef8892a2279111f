# ==============================================================
#  cts.tcl   Clock tree stage with the block's memory clock branch
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join $block_dir clock.tcl]

load_stage place {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

detach_memory_clocks

# --------------------------------------------------------------
#  Register trees
# --------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too.
set_max_fanout $cts_cluster_size [current_design]

# The tree builder refuses a sink that may not be touched, so the
# spare flops are free while it runs.
unset_dont_touch [get_cells spare_*_flop]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew
set_dont_touch [get_cells spare_*_flop]

# Each root buffer moves to its clock pin, so that the port drives a
# short wire. The timing views lump a port's load, and a root placed
# 340 um up the west strip put tck's arcs 10 ps off the block.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach port {clk ring_clk tck} {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} { error "clock port $port drives [llength $loads] pins, not its root buffer alone" }
    set root [[lindex $loads 0] getInst]
    set pin  [[$block findBTerm $port] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
    $root setLocation $x [$core yMin]
}

# --------------------------------------------------------------
#  Memory clock branch
# --------------------------------------------------------------

lassign [build_memory_branch] root_net root_x root_y sram_pins
detailed_placement

# --------------------------------------------------------------
#  Timing with the tree
# --------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

balance_memory_branch $root_net $root_x $root_y $sram_pins

repair_design
repair_timing -setup -setup_margin $setup_margin
restore_scan_links $flow_dir/scan_chains.txt $fanout_limit $scan_room_buffer $scan_room_slack
estimate_parasitics -placement
set area_before_hold [rsz::design_area]
repair_hold
fold_scan_links $flow_dir/scan_chains.txt $scan_link_depth $scan_hold_cell $hold_margin $fanout_limit \
    $scan_room_buffer $scan_room_slack
set hold_area [expr {[rsz::design_area] - $area_before_hold}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts

# --------------------------------------------------------------
#  Tree report
# --------------------------------------------------------------

report_tree cts
set report [open $flow_dir/reports/cts/tree.txt a]
puts $report [format "hold buffers %.0f um2" [expr {$hold_area * 1e12}]]
close $report
