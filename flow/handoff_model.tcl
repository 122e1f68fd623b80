# ==============================================================================
# handoff_model.tcl : Liberty timing model of the chip at one corner
# ==============================================================================

# One corner a session: with several loaded, every model takes the slow
# corner's delays from clock to output.
set top    $::env(DESIGN_TOP)
set corner $::env(HANDOFF_CORNER)
set path   $::env(HANDOFF_DIR)/${top}_$corner.lib

read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

# The model is written from the functional constraints less the board's
# driving cells and loads, which it would otherwise count into every arc
# from an input and to an output.
set channel [open $::env(HANDOFF_DIR)/${top}_func.sdc]
set kept {}
foreach line [split [read $channel] \n] {
    if {![regexp {^set_(driving_cell|load) } $line]} {
        lappend kept $line
    }
}
close $channel
set sdc [file rootname $path].sdc.part
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $sdc
file delete $sdc
read_spef $::env(HANDOFF_CORNER_SPEF)

write_timing_model -library_name ${top}_$corner -cell_name $top $path.part

# ------------------------------------------------------------------------------
# Header and pad ring supply
# ------------------------------------------------------------------------------
# The writer maps every supply to the core voltage; the pad ring's takes the
# pad library's own value.
set channel [open $path.part]
set text [read $channel]
close $channel
file delete $path.part
regsub {^/\*[^\n]*\*/\n} $text "" text
set volts ""
foreach lib $::env(HANDOFF_LIBS) {
    set channel [open $lib]
    set head [read $channel 20000]
    close $channel
    regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} $head -> volts
}
if {$volts eq "" || ![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $volts)" text]} {
    error "handoff: no pad ring supply voltage for the model at $corner"
}
set channel [open $path w]
puts $channel "/* ${top}_$corner.lib : timing model of the chip in the functional mode */"
puts $channel "/* Written by flow/handoff_model.tcl for run $::env(HANDOFF_RUN) (commit $::env(HANDOFF_COMMIT)). */"
puts -nonewline $channel $text
close $channel
puts "handoff: $path"
