# ==============================================================
#  capture.sdc   DLU constraints for scan capture
# ==============================================================

set sdc_mode        capture
set test_mode_value 1
set scan_en_value   0

set clk_period  6.666
# The 20 MHz clocks capture at the specification's capture rate of
# 133 MHz; the core clock captures at its functional rate.
set ring_period 7.518
set tck_period  7.518

source [file join [file dirname [info script]] dlu.sdc]
