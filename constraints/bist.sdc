# ==============================================================================
# bist.sdc : memory BIST at speed
# ==============================================================================

source [file dirname [info script]]/func.sdc

# ------------------------------------------------------------------------------
# BIST enable
# ------------------------------------------------------------------------------
# Hold the BIST enable registers at 1 so that only the BIST side of each
# macro and of its read capture is timed. Each wrapper registers the enable
# again, and case analysis does not pass a flip-flop.
set_case_analysis 1 [get_pins {u_core.u_mbist.bist_en$*/Q *.bist_en_q$*/Q}]
