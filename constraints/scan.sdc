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

source $constraints/board.sdc
source $constraints/ports_scan.sdc
