# ==============================================================================
# route.tcl : global and detailed routing, antennas, fillers, final report
# ==============================================================================

source flow/stages.tcl
source flow/spare_map.tcl
source flow/scan_timing.tcl
open_corners 8_fill
read_built_constraints
add_test_modes

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_dont_use $::env(PNR_DONT_USE)
set start [clock seconds]

# ------------------------------------------------------------------------------
# Antenna diodes at the output pads
# ------------------------------------------------------------------------------
# The pad views carry no antenna areas, so the checker cannot see the gates
# that each output pad's c2p pin drives. Every such net gets a diode beside
# the pad, which the router then treats as a gate with protection.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
foreach inst [$block getInsts] {
    set input [$inst findITerm c2p]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || ![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    set diode [odb::dbInst_create $block $diode_master pad_diode_$diodes]
    [$diode findITerm A] connect $net
    lassign [$driver getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
global_connect
detailed_placement
puts "route: $diodes diodes at output pads"

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
set_layers
foreach {layer adjustment} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose} message]} {
    puts "route: global routing overflows: $message"
    puts "route: congestion in $report_dir/route_congestion.rpt"
    exit 1
}
puts "route: global routing [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_mode_slack "route: global"

# Repair only what the global routes broke; every round reroutes the changed
# nets. Every mode counts.
set broken 0
foreach scene {slow fast bist_slow bist_fast scan_slow scan_fast} {
    if {[scene_slack $scene max] < 0 || [scene_slack $scene min] < 0} {
        set broken 1
    }
}
if {$broken} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap {*}$::env(ROUTE_SETUP_ARGS)
    set_hold_margins
    repair_timing -hold -hold_margin 0 -setup_margin $::env(SETUP_MARGIN)
    read_mode_constraints
    detailed_placement
    global_connect
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_mode_slack "route: repaired"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
puts "route: global antenna check [check_antennas]"

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
set_thread_count $::env(THREADS)
set routed [clock seconds]
detailed_route \
    -output_drc     $report_dir/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose        1
puts "route: detailed routing [expr {[clock seconds] - $routed}] s"

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------
# Plain fill cells only; decap cells next to routed wires break Metal1 spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks on the final layout
# ------------------------------------------------------------------------------
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
drt::check_drc -output_file $report_dir/route_drc_final.rpt
set drc 0
if {[file exists $report_dir/route_drc_final.rpt]} {
    set channel [open $report_dir/route_drc_final.rpt]
    set drc [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
report_wire_length -summary > $report_dir/route_wire.rpt
set channel [open $report_dir/route_wire.rpt]
set text [read $channel]
close $channel
set wire 0.0
foreach {line length} [regexp -all -inline -line {^Metal\d\s+([0-9.]+)um} [string range $text [string first Detailed $text] end]] {
    set wire [expr {$wire + $length}]
}
puts "route: $drc routing violations, $antennas antenna violations"

# The database and DEF are written before extraction, which drops the router's
# patches.
save_stage 9_route
write_verilog -remove_cells [concat $::env(BONDPAD_CELL) sg13g2_Corner $::env(IO_FILLERS) \
                                 $::env(FILL_CELLS) $::env(DECAP_CELLS) $::env(ANTENNA_DIODE)] \
    $::env(STAGE_DIR)/9_route.v

lassign [write_spare_map $report_dir/spares.csv] groups count centres
lassign [spare_reach $centres 10.0 [spare_group_width]] worst where
puts "route: $groups spare groups, $count cells, farthest point [format %.1f $worst] um"

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------
# The extraction rules are nominal; the slow corner takes their capacitance
# up and the fast corner down by the spread of the kit's other rule sets.
extract_parasitics -ext_model_file $::env(RC_RULES)
set spef $::env(STAGE_DIR)/9_route.spef
write_spef $spef
set channel [open $spef]
set text [read $channel]
close $channel
foreach corner {slow fast} scale [list $::env(RC_SCALE_SLOW) $::env(RC_SCALE_FAST)] {
    set channel [open $::env(STAGE_DIR)/9_route_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    foreach scene [list $corner bist_$corner scan_$corner] {
        read_spef -corner $scene $::env(STAGE_DIR)/9_route_$corner.spef
    }
    file delete $::env(STAGE_DIR)/9_route_$corner.spef
}
unset text
report_slack "route: extracted"
report_mode_slack "route: extracted"
report_clock_trees route $report_dir/route_clocks.rpt

report_checks -path_delay max -group_path_count 5 -sort_by_slack > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.rpt
report_clock_skew -digits 3 > $report_dir/route_skew.rpt

set channel [open $report_dir/route.rpt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%-4s setup  %7.3f ns  total %9.3f ns" $corner \
                       [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
                       [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
    puts $channel [format "%-4s hold   %7.3f ns  total %9.3f ns" $corner \
                       [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
                       [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
puts $channel "routing violations  $drc"
puts $channel "antenna violations  $antennas"
puts $channel "wire length         [format %.0f $wire] um"
puts $channel "spare groups        $groups, farthest point [format %.1f $worst] um"
close $channel
puts "route: total [expr {[clock seconds] - $start}] s"
