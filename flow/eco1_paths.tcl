# ==============================================================================
# eco1_paths.tcl : worst paths through the change's new nets
# ==============================================================================

source flow/stages.tcl
source flow/scan_timing.tcl
open_corners 11_eco1
read_built_constraints
add_test_modes

# The sign-off's own extraction of the change's layout, one file a corner
foreach corner {slow fast} name {slow_1p08V_125C fast_1p32V_m40C} {
    foreach scene [list $corner bist_$corner scan_$corner] {
        read_spef -corner $scene $::env(ECO1_SPEF_DIR)/$name.spef
    }
}
report_mode_slack "eco1 paths"

# New nets, and the registers whose next state the change rewired
set nets [get_nets -quiet [list eco1_net_* {u_core.u_spi.status[7]}]]
if {[llength $nets] == 0} {
    error "eco1 paths: no new net found"
}
set report $::env(ECO1_PATHS)
set channel [open $report w]
puts $channel "# Worst paths through the [llength $nets] nets that engineering change 1 added, by scene."
puts $channel "# Written by flow/eco1_paths.tcl; do not edit."
close $channel
foreach mode {func bist scan} prefix {{} bist_ scan_} {
    set_mode $mode
    foreach corner {slow fast} edge {max min} {
        set scene $prefix$corner
        set channel [open $report a]
        puts $channel "\n=== $mode, $corner corner, [expr {$edge eq "max" ? "setup" : "hold"}]"
        close $channel
        report_checks -through $nets -path_delay $edge -corner $scene -group_path_count 3 \
            -fields {slew cap fanout} -digits 3 >> $report
    }
}
set_mode func
puts "eco1 paths: $report"
