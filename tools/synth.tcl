# ==============================================================================
# synth.tcl : chip synthesis at the slow corner
# ==============================================================================

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Design rules and registers
# ------------------------------------------------------------------------------
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
read_rtl -top $::env(DESIGN_TOP) $::env(RTL_FILES)
read_sdc $::env(SYNTH_SDC)

# Pads stay also where the RTL reads nothing behind them yet, as scan_en before
# the chains are inserted.
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*"]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_hints $out_dir/hints

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

write_netlist $out_dir/$::env(DESIGN_TOP).v
write_register_record $out_dir/registers.tsv
write_reference -all_boxes -findings $out_dir/reference.findings $out_dir/reference.v
