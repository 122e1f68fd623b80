# ==============================================================================
# stitch.tcl : scan chains by location after global placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc pad_core_net {port pin} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm $pin]
        if {$core_side ne "NULL"} {
            return [$core_side getNet]
        }
    }
    error "stitch: no pad on $port"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# Walks back from a clock pin through buffers, inverters and clock gates to the
# root multiplexer that selects the scan clock.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[info exists ::root_mux([$inst getName])]} {
            return [$inst getName]
        }
        set master [[$inst getMaster] getName]
        if {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]
        }
    }
    error "stitch: clock of [[$iterm getInst] getName] too deep"
}

# A first synchronizer stage samples a flop of another clock tree or a constant.
proc is_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 1
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![is_buffer $master]} {
            break
        }
        set net [[$source findITerm A] getNet]
    }
    if {[info exists ::flop_root([$source getName])]} {
        return [expr {$::flop_root([$source getName]) ne $::flop_root([$inst getName])}]
    }
    return 0
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Clock trees and scan flip-flops
# ------------------------------------------------------------------------------
# Root multiplexers take the scan clock, through buffers that placement may add.
set nets [list [pad_core_net scan_clk p2c]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "A1" && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
            set root_mux([$inst getName]) 1
        } elseif {$pin eq "A" && [is_buffer [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
puts "stitch: clock roots [lsort [array names root_mux]]"

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set flop_root([$inst getName]) [clock_root [$inst findITerm CLK]]
        lappend flops $inst
    }
}

# Serpentine order in horizontal bands, one clock tree after another.
set band_h [dbu $::env(SCAN_BAND)]
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_h}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $flop_root([$inst getName]) $band $along $inst]
}
set order {}
foreach entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
}
foreach root [lsort [array names root_mux]] {
    set count 0
    foreach inst $flops {
        if {$flop_root([$inst getName]) eq $root} {
            incr count
        }
    }
    puts "stitch: [format %6d $count] flip-flops on $root"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set chains $::env(SCAN_CHAINS)
set total [llength $order]
set tie_high [odb::dbNet_create $block scan_lockup_reset]
set lockup_tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
[$lockup_tie findITerm L_HI] connect $tie_high
set latches 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $order $first $last]

    # A chain never ends on a first synchronizer stage.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [is_first_stage [lindex $members $end]]} {
        incr end -1
    }
    if {$end < [llength $members] - 1} {
        set tail [lindex $members $end]
        set members [lreplace $members $end $end]
        lappend members $tail
    }

    set previous [pad_core_net pix_data\[$chain\] p2c]
    set previous_root ""
    set previous_clock ""
    foreach inst $members {
        set root $flop_root([$inst getName])
        if {$previous_root ne "" && $root ne $previous_root} {
            set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_CELL)] scan_lockup_$latches]
            set latch_out [odb::dbNet_create $block scan_lockup_${latches}_Q]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm RESET_B] connect $tie_high
            [$latch findITerm Q] connect $latch_out
            lassign [$inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set previous $latch_out
            incr latches
        }
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [net_of $inst Q]
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_root $root
    }

    # Scan out through the test multiplexer in front of the dsc_data pad.
    set net [pad_core_net dsc_data\[$chain\] c2p]
    while {1} {
        set source [[driver_of $net] getInst]
        if {![is_buffer [[$source getMaster] getName]]} {
            break
        }
        set net [[$source findITerm A] getNet]
    }
    if {![string match sg13g2_mux2* [[$source getMaster] getName]]} {
        error "stitch: no scan-out multiplexer before dsc_data\[$chain\]"
    }
    set scan_out [$source findITerm A1]
    $scan_out disconnect
    $scan_out connect $previous
    puts "stitch: chain $chain [llength $members] flip-flops, pix_data\[$chain\] to dsc_data\[$chain\]\
          through [$source getName]"
}
puts "stitch: $latches lockup latches"

# ------------------------------------------------------------------------------
# Tie cells left without loads
# ------------------------------------------------------------------------------
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
}
puts "stitch: $removed unused tie cells removed"
