# ==============================================================================
# common.tcl : loading and saving of flow stages
# ==============================================================================

proc read_libraries {} {
    foreach lib $::env(LIB_SLOW) {
        read_liberty $lib
    }
}

proc set_estimate_rc {} {
    set_wire_rc -signal -layers $::env(WIRE_RC_LAYERS)
    set_wire_rc -clock -layers $::env(WIRE_RC_LAYERS)
}

proc open_stage {name} {
    read_db $::env(STAGE_DIR)/$name.odb
    read_libraries
    read_sdc $::env(FUNC_SDC)
    set_estimate_rc
}

# A level may hold the clock tree's upper nets, those that reach no register
# or macro, to the layers that it names.
proc set_layers {} {
    if {$::env(CLOCK_TRUNK_LAYERS) ne ""} {
        set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
    } else {
        set_routing_layers -signal $::env(SIGNAL_LAYERS)
    }
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Scan twins of the plain flip-flops
array set ::scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
