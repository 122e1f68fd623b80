# ==============================================================================
# place.tcl : global placement, scan stitching, repair, detailed placement
# ==============================================================================

source flow/common.tcl
open_stage 4_pdn

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------------------
set start [clock seconds]
if {$::env(PLACE_TIMING)} {
    global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
    global_placement -density $::env(PLACE_DENSITY)
}
puts "place: global placement [expr {[clock seconds] - $start}] s"

source flow/stitch.tcl
global_connect
global_placement -incremental -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
check_placement -verbose
puts "place: repaired and legalized [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Report at the slow corner
# ------------------------------------------------------------------------------
set derate $::env(REPORT_DERATE)
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late  [expr {1.0 + $derate}]
set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [all_clocks]
estimate_parasitics -placement

report_checks -path_delay max -fields {slew cap fanout} > $report_dir/place_worst.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area > $report_dir/place_area.rpt
puts "place: worst slack [format %.3f [sta::worst_slack -max]] ns,\
      total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
report_design_area

save_stage 5_place
# Pad ring cells without logic stay out of the netlist.
write_verilog -remove_cells [concat $::env(BONDPAD_CELL) sg13g2_Corner $::env(IO_FILLERS)] \
    $::env(STAGE_DIR)/5_place.v
