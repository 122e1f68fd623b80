# ==============================================================================
# scan.sdc : scan shift and capture
# ==============================================================================

set constraints [file dirname [info script]]

source $constraints/clocks_scan.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_clk at every root multiplexer and the reset synchronizers bypassed.
# scan_en stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high through shift and capture. Reset faults are
# tested by patterns that pulse rst_n while scan_clk is stopped, so rst_n has
# no timing against scan_clk.
set_case_analysis 1 [get_ports rst_n]

source $constraints/board.sdc
source $constraints/ports_scan.sdc
