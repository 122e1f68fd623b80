# ==============================================================================
# stages.tcl : loading, constraints and row room after placement
# ==============================================================================

source flow/common.tcl

# Hold binds at the fast corner and setup at the slow one, so the stages after
# placement load both.
proc open_corners {name} {
    read_db $::env(STAGE_DIR)/$name.odb
    define_corners slow fast
    foreach lib $::env(LIB_SLOW) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LIB_FAST) {
        read_liberty -corner fast $lib
    }
    read_sdc -mode func $::env(FUNC_SDC)
    set_fitted_rc
}

# Wire values fitted to the extraction of a routed run: the LEF's own values
# gave about 0.6 times the extracted capacitance, and repairs on them left
# paths 2 ns short. The corners take capacitance up and down as extraction does.
proc set_fitted_rc {} {
    lassign $::env(WIRE_RC) resistance capacitance
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set scale [expr {[string match *fast $scene] ? $::env(RC_SCALE_FAST) : $::env(RC_SCALE_SLOW)}]
        foreach {layer layer_r layer_c} $::env(LAYER_RC) {
            set_layer_rc -corner $scene -layer $layer -resistance $layer_r -capacitance [expr {$layer_c * $scale}]
        }
        set_wire_rc -corner $scene -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

# The constraints switch the forwarded clock's latency model on this flag, and
# a latency set by an earlier read stays on the clock unless it is taken off.
proc read_built_constraints {} {
    unset_clock_latency -source [get_clocks dsc_clk]
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}

proc report_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        set tns   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set ths   [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
        puts [format "%s: %-4s setup %7.3f ns (total %9.3f), hold %7.3f ns (total %9.3f)" \
                  $stage $corner $setup $tns $hold $ths]
    }
}

# Rows outside the keep-out, as boxes in microns, leaving out pieces narrower
# than the width given.
proc logic_rows {{narrowest 0.0}} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set keepout [dbu $::env(KEEPOUT_SIZE)]
    set ko_x [expr {[$core xMax] - $keepout}]
    set ko_y [expr {[$core yMax] - $keepout}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x1 [$box xMin]
        set x2 [$box xMax]
        if {[$box yMax] > $ko_y && $x2 > $ko_x} {
            set x2 [expr {max($x1, $ko_x)}]
        }
        if {$x2 - $x1 > [dbu $narrowest]} {
            lappend rows [list [microns $x1] [microns [$box yMin]] [microns $x2] [microns [$box yMax]]]
        }
    }
    return $rows
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_flop {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Registers that drive a generated clock: dividers, which are no sinks of the
# tree.
proc clock_dividers {} {
    set block [ord::get_db_block]
    set dividers {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            if {[catch {get_cells -of_objects $source} cell] || ![llength $cell]} {
                continue
            }
            set inst [$block findInst [get_full_name $cell]]
            while {$inst ne "NULL" && [set input [$inst findITerm A]] ne "NULL" \
                       && [set driver [driver_of [$input getNet]]] ne "NULL"} {
                set inst [$driver getInst]
                if {[is_flop $inst]} {
                    lappend dividers [string map {\\ ""} "[$inst getName]/CLK"]
                    break
                }
            }
        }
    }
    return $dividers
}

# Clock arrival at a pin in one scene, early (min), late (max) or midway
# (mid), for the named clock's rising edge, whichever edge it brings to the pin.
proc scene_clock_arrival {pin scene edge clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set number {(-?[0-9]+\.[0-9]+)}
    set head "\\($clock \\^\\) r"
    if {[regexp "$head $number:$number" $text -> early late] \
            || [regexp "$head ---:--- f $number:$number" $text -> early late]} {
        return [dict get [dict create min $early max $late mid [expr {($early + $late) / 2}]] $edge]
    }
    error "no arrival of $clock at [get_full_name $pin] in $scene"
}

# Clock arrival at each register of a clock, late (max) at the slow corner or
# early (min) at the fast one, macros included unless left out.
proc clock_arrivals {clock edge dividers {macros 1}} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string map {\\ ""} [get_full_name $pin]] in $dividers} {
            continue
        }
        if {!$macros && [get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_CELLS)} {
            continue
        }
        set rise [scene_clock_arrival $pin [expr {$edge eq "max" ? "slow" : "fast"}] $edge $clock]
        dict set found [get_full_name $pin] $rise
    }
    return $found
}

# Latency and spread of each tree at its registers, late at the slow corner
# and early at the fast one; SRAM clock pins are reported apart.
proc report_clock_trees {stage file} {
    set dividers [clock_dividers]
    set channel [open $file w]
    puts $channel [format "%-12s %-6s %6s %8s %8s %8s %8s" clock corner pins least mean most spread]
    foreach clock {clk dsc_clk_div pix_clk spi_sclk} {
        foreach edge {max min} corner {slow fast} {
            set values [lsort -real [dict values [clock_arrivals $clock $edge $dividers 0]]]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set line [format "%-12s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $values] \
                          [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
            puts $channel $line
            puts "$stage: $line"
        }
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Pads and clock trees
# ------------------------------------------------------------------------------
proc pad_of {port} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "no pad on $port"
}

# Point in the core in front of a pad, PORT_INSET inside the core's edge and
# kept out of the keep-out.
proc front_of {pad} {
    set core [[ord::get_db_block] getCoreArea]
    set cx1 [microns [$core xMin]]
    set cy1 [microns [$core yMin]]
    set cx2 [microns [$core xMax]]
    set cy2 [microns [$core yMax]]
    set inset $::env(PORT_INSET)
    set ko_x [expr {$cx2 - $::env(KEEPOUT_SIZE)}]
    set ko_y [expr {$cy2 - $::env(KEEPOUT_SIZE)}]
    set box [$pad getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x > $cx2} {
        set x [expr {$cx2 - $inset}]
        if {$y > $ko_y} {
            set y [expr {$ko_y - $inset}]
        }
    } elseif {$y > $cy2} {
        set y [expr {$cy2 - $inset}]
        if {$x > $ko_x} {
            set x [expr {$ko_x - $inset}]
        }
    } elseif {$x < $cx1} {
        set x [expr {$cx1 + $inset}]
    } else {
        set y [expr {$cy1 + $inset}]
    }
    return [list $x $y]
}

# Nets of a clock tree below a net, through buffers, inverters, clock gates
# and multiplexers.
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp|mux2)} [[$inst getMaster] getName]] \
                && [[$iterm getMTerm] getName] in {A A0 A1 CLK}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[tree_nets [$output getNet]]
                }
            }
        }
    }
    return $found
}
