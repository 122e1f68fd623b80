# ==============================================================================
# func.sdc : functional mode
# ==============================================================================

set constraints [file dirname [info script]]

source $constraints/clocks_func.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional clocks at the root multiplexers and scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/board.sdc
source $constraints/ports_func.sdc
source $constraints/crossings.sdc
