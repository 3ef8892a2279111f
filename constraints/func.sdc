# ==============================================================
#  func.sdc   DLU constraints for functional operation
# ==============================================================

set sdc_mode        func
set test_mode_value 0
set scan_en_value   0

set clk_period  6.666
set ring_period 50.0
set tck_period  50.0

source [file join [file dirname [info script]] dlu.sdc]
