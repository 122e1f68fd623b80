# ==============================================================================
# scan_timing.tcl : the test modes' timing beside the functional mode
# ==============================================================================
# In the scan mode every register takes scan_clk through its tree's root
# multiplexer, and the tester drives the inputs against scan_clk at its pin.
# The functional trees reach their registers after different latencies, so
# the scan clock is balanced at the multiplexers' scan inputs, and each tester
# input is delayed once at its pad so that the registers' late clock does not
# break hold. What is left goes to hold repair over all modes.

# Modes bist and scan as scenes of their own beside func, at both corners.
proc add_test_modes {} {
    foreach mode {bist scan} {
        read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
        define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_SLOW)
        define_scene ${mode}_fast -mode $mode -liberty $::env(LIB_FAST)
    }
    set_fitted_rc
    foreach mode {bist scan} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Hold margins of the flow by mode, as extra hold uncertainty on every clock,
# since repairs take one margin for all modes: the functional and BIST modes
# keep HOLD_MARGIN for the SRAM inputs, whose clocks run ahead; the scan
# mode's shift paths, register to register, keep SCAN_HOLD_MARGIN. Reading
# the constraints again takes the margins off.
proc set_hold_margins {} {
    foreach mode {func bist scan} margin [list $::env(HOLD_MARGIN) $::env(HOLD_MARGIN) $::env(SCAN_HOLD_MARGIN)] {
        set_mode $mode
        foreach clock [all_clocks] {
            set_clock_uncertainty -hold [expr {$::env(SPEC_HOLD_UNCERTAINTY) + $margin}] $clock
        }
    }
    set_mode func
}

proc read_mode_constraints {} {
    read_built_constraints
    foreach mode {bist scan} {
        read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc scene_slack {scene edge} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $edge] * 1e9}]
}

proc report_mode_slack {stage} {
    foreach scene {slow fast bist_slow bist_fast scan_slow scan_fast} {
        puts [format "%s: %-9s setup %7.3f ns, hold %7.3f ns" $stage $scene \
                  [scene_slack $scene max] [scene_slack $scene min]]
    }
}

# Register clock pins below a root multiplexer, through buffers, inverters
# and clock gates.
proc tree_sinks {mux} {
    set sinks {}
    foreach net [tree_nets [[$mux findITerm X] getNet]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_flop [$iterm getInst]] \
                    && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [string map {\\ ""} "[[$iterm getInst] getName]/CLK"]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [scene_clock_arrival [get_pins $pin] $scene mid scan_clk]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A pin moved onto another net, kept cells too.
proc move_iterm {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set kept [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    lassign $kept inst_kept old_kept net_kept
    $inst setDoNotTouch $inst_kept
    $old setDoNotTouch $old_kept
    $net setDoNotTouch $net_kept
}

# A cell of the given master put in front of a pin: the pin moves onto the
# cell's output, the cell's input takes the pin's old net.
proc insert_before {iterm master name location} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$cell findITerm A] connect $net
    $net setDoNotTouch $kept
    [$cell findITerm X] connect $out
    move_iterm $iterm $out
    lassign $location x y
    $cell setLocation [dbu $x] [dbu $y]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    return $cell
}

# A cell of the given master put after a driver: every load moves onto the
# cell's output.
proc insert_after {net master name location} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            move_iterm $iterm $out
        }
    }
    foreach bterm [$net getBTerms] {
        error "insert_after: [$net getName] reaches port [$bterm getName]"
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    lassign $location x y
    $cell setLocation [dbu $x] [dbu $y]
    $cell setPlacementStatus PLACED
    return $cell
}

proc inst_location {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# ------------------------------------------------------------------------------
# Scan clock balance
# ------------------------------------------------------------------------------
# The core clock's tree is the deepest. Each other root multiplexer gets delay
# cells in front of its scan input until its registers' mean arrival in the
# scan mode comes within half a cell of the core clock's, at the slow corner;
# the fast corner is reported beside it.
proc balance_scan_clock {report} {
    set block [ord::get_db_block]
    set delay_cell $::env(SCAN_DELAY_CELL)
    set reference [$block findInst u_core.u_clk_rst.u_mux_clk.u_cell]
    set reference_pins [tree_sinks $reference]
    set target_slow [mean_arrival $reference_pins scan_slow]
    set target_fast [mean_arrival $reference_pins scan_fast]
    puts $report [format "core clock: %d registers, mean %.3f ns slow, %.3f ns fast" \
                      [llength $reference_pins] $target_slow $target_fast]
    set count 0
    foreach inst [balanced_muxes] {
        set pins [tree_sinks $inst]
        if {![llength $pins]} {
            continue
        }
        set added 0
        set before [mean_arrival $pins scan_slow]
        set mean $before
        set step 0.0
        while {$target_slow - $mean > $step / 2} {
            set cell [insert_before [$inst findITerm A1] $delay_cell scan_balance_[incr count] [inst_location $inst]]
            incr added
            estimate_parasitics -placement
            set next [mean_arrival $pins scan_slow]
            set step [expr {$next - $mean}]
            set mean $next
            if {$added > $::env(SCAN_DELAY_MOST)} {
                error "balance_scan_clock: [$inst getName] still [expr {$target_slow - $mean}] ns early"
            }
        }
        # The last cell may overshoot by up to half its delay; a shorter one
        # takes its place where that lands nearer the core clock's mean.
        if {$added} {
            $cell setDoNotTouch 0
            foreach trim $::env(SCAN_TRIM_CELLS) {
                set master [$cell getMaster]
                $cell swapMaster [[ord::get_db] findMaster $trim]
                estimate_parasitics -placement
                set next [mean_arrival $pins scan_slow]
                if {abs($next - $target_slow) < abs($mean - $target_slow)} {
                    set mean $next
                } else {
                    $cell swapMaster $master
                }
            }
            $cell setDoNotTouch 1
            estimate_parasitics -placement
        }
        set fast [mean_arrival $pins scan_fast]
        puts $report [format "%-44s %5d registers, %2d delay cells: mean %.3f to %.3f ns slow (%+.3f), %.3f ns fast (%+.3f)" \
                          [$inst getName] [llength $pins] $added $before $mean [expr {$mean - $target_slow}] \
                          $fast [expr {$fast - $target_fast}]]
    }
}

# Root multiplexers balanced against the core clock's
proc balanced_muxes {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match sg13g2_mux2* [[$inst getMaster] getName]] \
                && ($name in {u_core.u_clk_rst.u_mux_pix.u_cell u_core.u_clk_rst.u_mux_spi.u_cell \
                                  u_core.u_clk_rst.u_mux_dsc.u_cell} \
                    || [string match clone_*_u_core_u_clk_rst_u_mux_*_u_cell $name])} {
            lappend found $inst
        }
    }
    return $found
}

# The balance at the tree stage rests on placement estimates, which put the
# core clock's long tree later than its routed wires do, so the other trees
# come out late in the scan mode. On the extracted design each multiplexer
# late by more than half a delay cell loses cells from its scan input, the
# one nearest first, by the cells' own extracted delays. Returns the nets
# whose pins changed.
set ::routed_balance 0
proc trim_scan_clock {report} {
    set block [ord::get_db_block]
    set reference [$block findInst u_core.u_clk_rst.u_mux_clk.u_cell]
    set target [mean_arrival [tree_sinks $reference] scan_slow]
    puts $report [format "core clock: mean %.3f ns slow, extracted" $target]
    set changed {}
    foreach inst [balanced_muxes] {
        set pins [tree_sinks $inst]
        if {![llength $pins]} {
            continue
        }
        set late [expr {[mean_arrival $pins scan_slow] - $target}]
        set before $late
        set removed 0
        while {1} {
            set driver [driver_of [[$inst findITerm A1] getNet]]
            set cell [$driver getInst]
            if {![string match scan_balance_* [$cell getName]]} {
                break
            }
            set cell_name [string map {\\ ""} [$cell getName]]
            set delay [expr {[scene_clock_arrival [get_pins $cell_name/X] scan_slow mid scan_clk] \
                             - [scene_clock_arrival [get_pins $cell_name/A] scan_slow mid scan_clk]}]
            if {$late < $delay / 2} {
                break
            }
            set input [[$cell findITerm A] getNet]
            set output [[$cell findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    move_iterm $iterm $input
                }
            }
            set changed [lsearch -all -inline -not -exact $changed $output]
            $cell setDoNotTouch 0
            $output setDoNotTouch 0
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            lappend changed $input
            set late [expr {$late - $delay}]
            incr removed
        }
        # A level whose routed trees run faster than the estimates lets an
        # early multiplexer gain cells here, until it is within half a cell.
        set added 0
        set step 0.0
        while {$::env(SCAN_TRIM_ADD) && -$late > $step / 2} {
            set cell [insert_before [$inst findITerm A1] $::env(SCAN_DELAY_CELL) scan_balance_routed_[incr ::routed_balance] \
                          [inst_location $inst]]
            lappend changed [[$cell findITerm A] getNet] [[$cell findITerm X] getNet]
            set next [expr {[mean_arrival $pins scan_slow] - $target}]
            set step [expr {$next - $late}]
            set late $next
            incr added
            if {$added > $::env(SCAN_DELAY_MOST)} {
                error "trim_scan_clock: [$inst getName] still [expr {-$late}] ns early"
            }
        }
        puts $report [format "%-44s %5d registers, %d delay cells taken out, %d added: %+.3f to %+.3f ns slow" \
                          [$inst getName] [llength $pins] $removed $added $before $late]
    }
    return $changed
}

# ------------------------------------------------------------------------------
# Tester inputs
# ------------------------------------------------------------------------------
# In the scan mode the tester changes an input right at the scan clock's pin
# edge, while the registers see that edge a tree's latency later. Delay cells
# after the input's pad, ahead of all its loads, are added one by one until
# the port's worst hold or removal slack in the scan mode reaches the margin;
# the functional setup from the port must stay met.
proc worst_from {port scene edge} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $edge -scenes $scene \
                   -group_path_count 1 -sort_by_slack]
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [$path slack] * 1e9)}]
    }
    return $worst
}

# Worst setup from a port in the functional mode.
proc port_setup {port} {
    return [expr {min([worst_from $port slow max], [worst_from $port fast max])}]
}

proc scan_setup {port} {
    return [expr {min([worst_from $port scan_slow max], [worst_from $port scan_fast max])}]
}

# Loads that the delayed input would leave short of setup in the scan mode,
# the negative-edge registers with half a period among them, go back onto the
# pad's own net, ahead of the delay cells and the tree; hold repair then pads
# them alone. A load that the tree inverts stays where it is.
proc tap_early_loads {port root} {
    set block [ord::get_db_block]
    set moved {}
    foreach scene {scan_slow scan_fast} {
        foreach path [find_timing_paths -from [get_ports $port] -path_delay max -scenes $scene \
                          -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(SCAN_SETUP_GUARD)] {
            set pin [get_full_name [get_property $path endpoint]]
            if {$pin in $moved} {
                continue
            }
            set split [string last / $pin]
            set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm \
                           [string range $pin [expr {$split + 1}] end]]
            # Only loads that the pad reaches through buffers alone.
            set parity 0
            set net [$iterm getNet]
            while {$net ne $root && $net ne "NULL"} {
                set driver [driver_of $net]
                if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
                    set net NULL
                    break
                }
                set parity [expr {$parity ^ [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]}]
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {$net eq "NULL" || $parity} {
                continue
            }
            move_iterm $iterm $root
            lappend moved $pin
        }
    }
    return $moved
}

proc delay_tester_inputs {report} {
    set block [ord::get_db_block]
    set delay_cell $::env(SCAN_DELAY_CELL)
    set margin $::env(SCAN_HOLD_MARGIN)
    foreach port $::env(SCAN_TESTER_INPUTS) {
        foreach bterm [$block getBTerms] {
            if {![string match $port [$bterm getName]]} {
                continue
            }
            set name [$bterm getName]
            set pad [pad_of $name]
            set net [[$pad findITerm p2c] getNet]
            set location [front_of $pad]
            set hold [expr {min([worst_from $name scan_slow min], [worst_from $name scan_fast min])}]
            set setup [port_setup $name]
            set first $hold
            set added 0
            set step 0.7
            set tag [string map {[ _ ] ""} $name]
            set chain {}
            # A cell more must leave the functional setup from the port the
            # guard; hold repair takes what is left at the endpoints.
            set root $net
            while {$hold < $margin && $setup - $step > $::env(SCAN_SETUP_GUARD)} {
                set cell [insert_after $net $delay_cell scan_hold_${tag}_[incr added] $location]
                lappend chain $cell
                set net [[$cell findITerm X] getNet]
                estimate_parasitics -placement
                set hold [expr {min([worst_from $name scan_slow min], [worst_from $name scan_fast min])}]
                set next [port_setup $name]
                set step [expr {max($step, $setup - $next)}]
                set setup $next
                if {$added > $::env(SCAN_DELAY_MOST)} {
                    error "delay_tester_inputs: $name still misses hold by [expr {-$hold}] ns"
                }
            }
            set tapped {}
            if {$added} {
                set tapped [tap_early_loads $name $root]
                estimate_parasitics -placement
            }
            # Loads behind logic cannot be tapped: the chain then gives back
            # cells until the scan mode's setup from the port keeps the guard.
            while {[llength $chain] && [scan_setup $name] < $::env(SCAN_SETUP_GUARD)} {
                set cell [lindex $chain end]
                set chain [lrange $chain 0 end-1]
                set input [[$cell findITerm A] getNet]
                set output [[$cell findITerm X] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm getInst] ne $cell} {
                        move_iterm $iterm $input
                    }
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $output
                incr added -1
                estimate_parasitics -placement
            }
            foreach cell $chain {
                $cell setDoNotTouch 1
            }
            set hold [expr {min([worst_from $name scan_slow min], [worst_from $name scan_fast min])}]
            if {$first > 1e6} {
                puts $report [format "%-14s no timed path in the scan mode" $name]
                continue
            }
            puts $report [format "%-14s %2d delay cells: scan hold %7.3f to %7.3f ns, functional setup %s" \
                              $name $added $first $hold \
                              [expr {$setup > 1e6 ? "none (held constant)" : [format "%.3f ns" $setup]}]]
            foreach pin $tapped {
                puts $report "               ahead of the delay cells: $pin"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Test input trees
# ------------------------------------------------------------------------------
# Setup repair in the functional mode, where scan_en is held, may leave its
# tree deep and slow, and the scan mode's negative-edge registers give it half
# a period. The tree's buffers and inverters are taken out, each load goes
# back onto the pad's net (behind one inverter where it saw the enable
# inverted), and the fanout repair builds the tree again.
proc rebuild_input_tree {port} {
    set block [ord::get_db_block]
    set root [[[pad_of $port] findITerm p2c] getNet]
    set cells {}
    set loads {}
    set walk [list [list $root 0]]
    while {[llength $walk]} {
        set walk [lassign $walk item]
        lassign $item net parity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
                lappend cells $inst
                set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
                lappend walk [list [$output getNet] [expr {$parity ^ [string match sg13g2_inv* $master]}]]
            } else {
                lappend loads [list $iterm $parity]
            }
        }
    }
    set inverted ""
    foreach load $loads {
        lassign $load iterm parity
        $iterm disconnect
        if {$parity} {
            if {$inverted eq ""} {
                set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] ${port}_rebuilt_inv]
                set inverted [odb::dbNet_create $block ${port}_rebuilt_n]
                [$inverter findITerm A] connect $root
                [$inverter findITerm Y] connect $inverted
                lassign [front_of [pad_of $port]] x y
                $inverter setLocation [dbu $x] [dbu $y]
                $inverter setPlacementStatus PLACED
            }
            $iterm connect $inverted
        } else {
            $iterm connect $root
        }
    }
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    return [list [llength $cells] [llength $loads]]
}

# Depth and delay of an input's tree in one scene: the latest and earliest
# arrival at its loads that are no buffers or inverters.
proc input_tree_spread {port scene} {
    set early 1e9
    set late -1e9
    set walk [list [[[pad_of $port] findITerm p2c] getNet]]
    set depth 0
    while {[llength $walk]} {
        set next {}
        foreach net $walk {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    lappend next [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
                }
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set walk $next
    }
    return $depth
}

# Buffers and inverters of an input's tree, which the functional mode holds
# constant, are kept from setup repair there: it would take them out as
# useless and leave the scan mode's hold to thousands of pads.
proc hold_input_tree {port} {
    set kept 0
    set walk [list [[[pad_of $port] findITerm p2c] getNet]]
    while {[llength $walk]} {
        set walk [lassign $walk net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                $inst setDoNotTouch 1
                incr kept
                lappend walk [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
            }
        }
    }
    return $kept
}
