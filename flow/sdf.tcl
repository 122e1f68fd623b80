# ==============================================================================
# sdf.tcl : SDF of the routed chip at the slow and fast corners
# ==============================================================================

read_db $::env(SDF_DB)

# ------------------------------------------------------------------------------
# Corners and the scan mode
# ------------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
read_sdc $::env(CONSTRAINTS_DIR)/scan.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The extraction is nominal. Each corner takes its capacitance up or down by
# the same factor as the routing stage, through the unit line of a copy.
set channel [open $::env(SDF_SPEF)]
set text [read $channel]
close $channel
file mkdir $::env(SDF_OUT)
foreach corner {slow fast} scale [list $::env(RC_SCALE_SLOW) $::env(RC_SCALE_FAST)] {
    set scaled $::env(SDF_OUT)/${corner}.spef
    set channel [open $scaled w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $scaled
    file delete $scaled
}
unset text

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------
foreach corner {slow fast} {
    write_sdf -corner $corner -divider . -digits 4 -compute_unused_arcs $::env(SDF_OUT)/$corner.sdf
    puts "sdf: $corner corner written to $::env(SDF_OUT)/$corner.sdf"
}

# ------------------------------------------------------------------------------
# Lockup latches in the scan mode
# ------------------------------------------------------------------------------
# The paths into and out of each lockup latch at both corners, and the worst
# hold path out of them in full.
set report $::env(SDF_OUT)/lockup_paths.rpt
set latches [get_cells scan_lockup_*]
set channel [open $report w]
puts $channel "scan mode, [llength $latches] lockup latches"
close $channel
foreach corner {slow fast} {
    set channel [open $report a]
    puts $channel "\n==== $corner corner: into the latches, then out of them"
    close $channel
    report_checks -to $latches -path_delay min_max -corner $corner -group_path_count 20 -format end >> $report
    report_checks -from $latches -path_delay min_max -corner $corner -group_path_count 20 -format end >> $report
}
foreach corner {slow fast} {
    report_checks -from $latches -path_delay min -corner $corner -format full_clock_expanded >> $report
}
