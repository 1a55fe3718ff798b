# ======================================================================
# shift.sdc  Scan shift mode constraints
# ======================================================================

# Both clocks shift at 25 MHz, and every port has a quarter of the period
set clk_period       40.0
set ring_clk_period  40.0
set test_pin_value   1

set corr_budget      10.0
set nav_budget       10.0
set ring_budget      10.0
set scan_budget      10.0

source [file join [file dirname [info script]] common.sdc]
