# ==============================================================
#  mbist.sdc   DLU constraints for memory BIST
# ==============================================================

set sdc_mode        mbist
set test_mode_value 0
set scan_en_value   0

set clk_period  6.666
set ring_period 50.0
set tck_period  50.0

source [file join [file dirname [info script]] dlu.sdc]
