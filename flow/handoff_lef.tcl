# ==============================================================
#  handoff_lef.tcl   Abstract of the routed block
# ==============================================================

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $env(HANDOFF_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/final.def

# Every occupied layer is blocked over the whole block. The supply
# pins and the top layer's obstruction are redrawn afterwards at the
# feed points.
write_abstract_lef -bloat_occupied_layers $handoff_dir/work/${design_top}_abstract.lef
