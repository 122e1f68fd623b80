# ==============================================================================
# eco.tcl : last slew, load and timing repairs on the routed chip
# ==============================================================================

source flow/stages.tcl
source flow/spare_map.tcl
source flow/scan_timing.tcl
source flow/decap_windows.tcl
open_corners 9_route
read_built_constraints
add_test_modes

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set_dont_use $::env(PNR_DONT_USE)
set_layers
foreach {layer adjustment} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $::env(THREADS)
set start [clock seconds]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
# The extraction rules are nominal; the corners take their capacitance up and
# down as the routing stage does.
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    set spef $::env(STAGE_DIR)/$name.spef
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    foreach corner {slow fast} scale [list $::env(RC_SCALE_SLOW) $::env(RC_SCALE_FAST)] {
        set scaled $::env(STAGE_DIR)/${name}_$corner.spef
        set channel [open $scaled w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $channel
        foreach scene [list $corner bist_$corner scan_$corner] {
            read_spef -corner $scene $scaled
        }
        file delete $scaled
    }
}

proc electrical_misses {} {
    set misses 0
    foreach kind {max_slew max_capacitance max_fanout} {
        with_output_to_variable text { report_check_types -$kind -violators }
        foreach line [split $text \n] {
            # The output pads' outside pins face the board's load by intent.
            if {[string match *VIOLATED* $line] && ![regexp {^u_pad_\S+/pad } $line]} {
                incr misses
            }
        }
    }
    return $misses
}

read_extracted 10_eco_before
report_mode_slack "eco: routed"
puts "eco: routed [electrical_misses] slew, load and fanout misses"

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------
# Repairs see the extracted wires of the nets they leave alone. Cells that
# stay are locked, so legalizing moves only the new and resized ones, and
# every net whose pins changed loses its wires and is routed again. The fill
# cells leave their rows; decap cells stay where they are.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco: $fillers fill cells taken out"
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
global_route -start_incremental

set scan_report [open $report_dir/eco_scan.rpt w]
set rewired [trim_scan_clock $scan_report]
close $scan_report
puts "eco: scan clock trimmed on [llength $rewired] nets"

# Repairs leave nets under case analysis alone, but the sign-off judges the
# slew on test_mode's net too, so the analysis is lifted in every mode for the
# design repair and read back with the constraints.
foreach mode {func bist scan} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en rst_n}]
}
set_mode func
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
read_mode_constraints
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
set_hold_margins
repair_timing -hold -hold_margin 0 -setup_margin $::env(SETUP_MARGIN)
read_mode_constraints

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
foreach net $rewired {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
global_connect
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets to route again"

# ------------------------------------------------------------------------------
# Routing again
# ------------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_route \
    -output_drc     $report_dir/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose        1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# This is the last stage that moves cells: every window of the logic area
# leaves it with decap.
lassign [mend_decap_windows $report_dir/eco_decap.rpt] windows mended left
if {$mended} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
puts "eco: decap in [expr {$windows - $left}] of $windows windows, $mended of them mended here"
if {$left} {
    puts "eco: $left windows without decap, see $report_dir/eco_decap.rpt"
}

set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
drt::check_drc -output_file $report_dir/eco_drc_final.rpt
set drc 0
if {[file exists $report_dir/eco_drc_final.rpt]} {
    set channel [open $report_dir/eco_drc_final.rpt]
    set drc [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "eco: $drc routing violations, $antennas antenna violations"

save_stage 10_eco
write_verilog -remove_cells [concat $::env(BONDPAD_CELL) sg13g2_Corner $::env(IO_FILLERS) \
                                 $::env(FILL_CELLS) $::env(DECAP_CELLS) $::env(ANTENNA_DIODE)] \
    $::env(STAGE_DIR)/10_eco.v
lassign [write_spare_map $report_dir/spares.csv] groups count centres
lassign [spare_reach $centres 10.0 [spare_group_width]] worst where
puts "eco: $groups spare groups, $count cells, farthest point [format %.1f $worst] um"

# ------------------------------------------------------------------------------
# Reports on the new extraction
# ------------------------------------------------------------------------------
read_extracted 10_eco
report_slack "eco: extracted"
report_mode_slack "eco: extracted"
puts "eco: [electrical_misses] slew, load and fanout misses"
report_clock_trees eco $report_dir/eco_clocks.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_drv.rpt
puts "eco: total [expr {[clock seconds] - $start}] s"
