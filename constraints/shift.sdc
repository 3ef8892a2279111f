# ==============================================================
#  shift.sdc   DLU constraints for scan shift
# ==============================================================

set sdc_mode        shift
set test_mode_value 1
set scan_en_value   ""

set clk_period  40.0
set ring_period 40.0
set tck_period  40.0

source [file join [file dirname [info script]] dlu.sdc]
