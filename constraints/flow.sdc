# ==============================================================
#  flow.sdc   DLU constraints for layout, test pins free
# ==============================================================

set sdc_mode        flow
set test_mode_value ""
set scan_en_value   ""

set clk_period  6.666
set ring_period 50.0
set tck_period  50.0

source [file join [file dirname [info script]] dlu.sdc]
