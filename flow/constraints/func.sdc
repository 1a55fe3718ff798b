# ======================================================================
# func.sdc  Functional mode constraints
# ======================================================================

set clk_period       9.615
set ring_clk_period  50.0
set test_pin_value   0

set corr_budget      4.3
set nav_budget       5.2
set ring_budget      20.0
set scan_budget      4.3

source [file join [file dirname [info script]] common.sdc]
