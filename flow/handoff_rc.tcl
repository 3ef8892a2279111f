# ==============================================================
#  handoff_rc.tcl   Routed parasitics of each corner
# ==============================================================

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $env(HANDOFF_DIR)
set corners     $env(HANDOFF_CORNERS)
set rc_rules    $env(RC_RULES)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/final.def

# --------------------------------------------------------------
#  Extraction
# --------------------------------------------------------------

# The rules hold one nominal model. Cut resistances stay those of
# the technology LEF, as in sign-off.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
set nominal $handoff_dir/work/nominal.spef
write_spef $nominal

# --------------------------------------------------------------
#  Corner scaling
# --------------------------------------------------------------

# Sign-off times the slow corner with 12% more capacitance and the
# fast one with 12% less, through the SPEF's capacitance unit. The
# resistances are left as extracted.
set capacitance_scale {slow 1.12 typ 1 fast 0.88}

foreach corner $corners {
    set kind  [lindex [split $corner _] 0]
    set scale [dict get $capacitance_scale $kind]
    set in  [open $nominal r]
    set out [open $handoff_dir/spef/${design_top}_$corner.spef w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            if {$line ne "*C_UNIT 1 PF"} { error "unexpected capacitance unit in $nominal: $line" }
            puts $out "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} { error "no capacitance unit in $nominal" }
    fcopy $in $out
    close $in
    close $out
    puts "handoff_rc: $corner capacitance scaled by $scale"
}
