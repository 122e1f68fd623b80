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

# The scan flip-flops take SCD only while scan_en is 1, which is held at 0 here,
# but the library's setup and hold checks on SCD are not conditioned on SCE.
# Without this the chains show up as functional paths between clock domains.
set_disable_timing -from CLK -to SCD [get_lib_cells {*/sg13g2_sdfrbp_* */sg13g2_sdfrbpq_*}]

source $constraints/board.sdc
source $constraints/ports_func.sdc
source $constraints/crossings.sdc
