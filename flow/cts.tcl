# ==============================================================================
# cts.tcl : clock trees, descriptor port leaves, timing repair
# ==============================================================================

source flow/stages.tcl
open_corners 6_spares

set block [ord::get_db_block]
set core  [$block getCoreArea]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_dont_use $::env(PNR_DONT_USE)
set_layers
set start [clock seconds]

# ------------------------------------------------------------------------------
# Descriptor port registers by their pads
# ------------------------------------------------------------------------------
# Data and forwarded clock leave the chip through pads of one type, so the
# host's window is lost only to skew and wire inside. Each port register, with
# the cells between it and its pad, moves to the core edge in front of the pad,
# and the divider and the forwarded clock's inverter move to the dsc_clk pad.



# Cells from an output pad back to its register: buffers, inverters and the
# scan-out multiplexer, and the register itself.
proc chain_to_register {pad} {
    set cells {}
    set net [[$pad findITerm c2p] getNet]
    while {[set driver [driver_of $net]] ne "NULL"} {
        set inst [$driver getInst]
        lappend cells $inst
        if {[is_flop $inst]} {
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm A0]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

# Cells from an input pad forward to the registers that sample it.
proc chain_from_pad {pad} {
    set cells {}
    set nets [list [[$pad findITerm p2c] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || $inst eq $pad} {
                continue
            }
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend cells $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                lappend cells $inst
                lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            }
        }
    }
    return $cells
}

# A register also takes the inverter that clocks it alone, and the inverter
# that feeds its own output back, as in the divider's toggle flop.
proc companions {inst} {
    set found {}
    foreach pin {CLK D} {
        set net [[$inst findITerm $pin] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set inverter [$driver getInst]
        set source [[$inverter findITerm A] getNet]
        if {($pin eq "CLK" && [llength [$net getITerms]] == 2) \
                || ($pin eq "D" && [driver_of $source] ne "NULL" && [[driver_of $source] getInst] eq $inst)} {
            lappend found $inverter
        }
    }
    return $found
}

# Loads of a net that are not kept move behind a new buffer beside the driver,
# so that a port register or the divider drives its pad path alone.
proc split_loads {net keep name} {
    set driver [driver_of $net]
    set moving {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm getInst] ni $keep} {
            lappend moving $iterm
        }
    }
    if {![llength $moving]} {
        return
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(PORT_SPLIT_BUFFER)] $name]
    set branch [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $moving {
        set kept [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $branch
        [$iterm getInst] setDoNotTouch $kept
    }
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

set port_registers {}
set moved 0
set splits 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match dsc_* $port]} {
        continue
    }
    set pad [pad_of $port]
    set output [$pad findITerm c2p]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set cells [chain_to_register $pad]
    } else {
        set cells [chain_from_pad $pad]
    }
    set chain $cells
    foreach inst $chain {
        if {[is_flop $inst]} {
            if {$port ne "dsc_clk"} {
                lappend port_registers $inst
            }
            lappend cells {*}[companions $inst]
        }
    }
    lassign [front_of $pad] x y
    foreach inst $cells {
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        incr moved
        if {[is_flop $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            split_loads [[$inst findITerm Q] getNet] [concat $chain $pad] port_split_[incr splits]
        }
        # The scan-out multiplexer drives its pad as hard as the forwarded
        # clock's inverter does, since the pad's delay follows the edge it gets.
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && $port ne "dsc_clk"} {
            $inst swapMaster [[ord::get_db] findMaster $::env(PORT_MUX_CELL)]
            $inst setDoNotTouch 1
        }
    }
    puts "cts: $port at [format {%.0f %.0f} $x $y]: [lmap inst $cells {$inst getName}]"
}

# ------------------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------------------
# A gate whose registers lie far apart has a deep tree below it, which sets
# the insertion. A level may copy such a gate by location: its registers are
# split in halves across the longer side of their box until each group spans
# at most CLOCK_GATE_SPAN um (half perimeter), and each group gets a copy of
# the gate beside it, on the same clock, enable and test enable.
proc sink_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_sinks {iterms span least} {
    lassign [sink_span $iterms] width height
    if {$width + $height <= $span || [llength $iterms] < 2 * $least} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $iterms {
        list [lindex [[$iterm getInst] getLocation] $axis] $iterm
    }]]
    set half [expr {[llength $sorted] / 2}]
    set low  [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    return [concat [split_sinks $low $span $least] [split_sinks $high $span $least]]
}

set gate_copies 0
set gates_split 0
if {$::env(CLOCK_GATE_SPAN) > 0} {
    set span [dbu $::env(CLOCK_GATE_SPAN)]
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL) || [string match spare_* [$gate getName]]} {
            continue
        }
        set out [[$gate findITerm GCLK] getNet]
        if {$out eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        set groups [split_sinks $sinks $span $::env(CLOCK_GATE_GROUP_MIN)]
        if {[llength $groups] < 2} {
            continue
        }
        incr gates_split
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$out getName]_copy$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr gate_copies
        }
        # The first group keeps the gate, moved to its middle.
        set sum_x 0
        set sum_y 0
        foreach iterm [lindex $groups 0] {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
        puts "cts: [$gate getName] with [llength $sinks] sinks split in [llength $groups] groups"
    }
}
puts "cts: $gates_split clock gates split, $gate_copies copies"

# A level may put the root multiplexers in front of their clock pads, so that
# each tree starts at its pad and no wire runs from the pad to a root that
# placement left among the sinks.
set roots {}
foreach port $::env(CLOCK_ROOTS_AT_PADS) {
    set root [$block findInst u_core.u_clk_rst.u_mux_[dict get {clk clk pix_clk pix spi_sclk spi} $port].u_cell]
    lassign [front_of [pad_of $port]] x y
    $root setLocation [dbu $x] [dbu $y]
    $root setPlacementStatus PLACED
    lappend roots $root
}
detailed_placement
foreach root $roots {
    $root setPlacementStatus FIRM
    puts "cts: root [$root getName] at [lmap value [$root getLocation] {format %.0f [microns $value]}]"
}
puts "cts: $moved cells moved to the descriptor pads, [llength $port_registers] registers"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The trees start at the root multiplexers, which select scan_clk in test mode.
# The kit's fanout limit of 8 holds on clock nets too. A bound on skew, where
# the tree builder takes one, comes with the tool's own options.
# Leaf drivers are named only where a level asks for them; the tree builder
# otherwise drives leaves from CTS_BUFFERS.
set tool_options [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]
if {$::env(CTS_LEAF_BUFFERS) ne ""} {
    lappend tool_options -sink_clustering_buffer $::env(CTS_LEAF_BUFFERS)
}
clock_tree_synthesis \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -buf_list             $::env(CTS_BUFFERS) \
    -root_buf             $::env(CTS_ROOT_BUFFER) \
    -apply_ndr            none \
    {*}$tool_options
report_cts -out_file $report_dir/cts_tree.rpt
puts "cts: trees built [expr {[clock seconds] - $start}] s"

# The tree builder balances registers, not the inverter that forwards the
# divided clock to its pad, which would see the clock a tree's latency before
# the port registers do. The inverter joins the leaf of the port register
# nearest to it, so that data and forwarded clock leave one leaf.
set forward [$block findInst u_core.u_clk_rst.u_fwd_inv]
lassign [$forward getLocation] fx fy
set nearest ""
foreach inst $port_registers {
    set leaf [[$inst findITerm CLK] getNet]
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {[llength [$leaf getITerms]] <= $::env(CTS_CLUSTER_SIZE) && ($nearest eq "" || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $leaf $inst]
    }
}
if {$nearest eq ""} {
    error "cts: no leaf of a descriptor port register has room for the forwarded clock"
}
lassign $nearest distance leaf inst
set old_leaf [[$forward findITerm A] getNet]
[$forward findITerm A] disconnect
[$forward findITerm A] connect $leaf
puts "cts: forwarded clock taken from [$leaf getName], the leaf of [$inst getName]"

# A branch that clocked the inverter alone now drives nothing, and goes,
# buffer by buffer up to the first one with other loads.
while {[llength [$old_leaf getITerms]] == 1 && [set old_driver [driver_of $old_leaf]] ne "NULL" \
        && [string match sg13g2_buf* [[[$old_driver getInst] getMaster] getName]]} {
    set old_buffer [$old_driver getInst]
    set upper [[$old_buffer findITerm A] getNet]
    puts "cts: [$old_buffer getName] left without loads, taken out"
    odb::dbInst_destroy $old_buffer
    odb::dbNet_destroy $old_leaf
    set old_leaf $upper
}

# ------------------------------------------------------------------------------
# Scan chains in leaf order
# ------------------------------------------------------------------------------
# Chains were stitched by location before the tree existed, so neighbours on a
# chain often hang on different leaves, and each such shift path needs hold
# cells for the skew between them. Within each run of flops joined Q to SCD,
# the flops between the first and the last are put in order of their leaf,
# so that a shift path crosses leaves only where a leaf's flops end. The ends
# of every run stay, and so do the lockup latches, the buffers and the flops
# not clocked straight from a tree buffer or a clock gate, such as the
# falling-edge register, since their place in a chain sets its timing.
set scan_next [dict create]
set scan_prev [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [driver_of [[$inst findITerm SCD] getNet]]
    if {$driver ne "NULL" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]] \
            && [[$driver getMTerm] getName] eq "Q"} {
        dict set scan_next [$driver getInst] $inst
        dict set scan_prev $inst [$driver getInst]
    }
}
proc leaf_of {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|slgcp)} [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [[$inst findITerm CLK] getNet]
}
set runs 0
set crossings_before 0
set crossings_after 0
dict for {inst next} $scan_next {
    # A run starts at a flop on a leaf whose chain neighbour before it is not,
    # and goes on while the flops hang on leaves.
    if {[leaf_of $inst] eq "" || ([dict exists $scan_prev $inst] && [leaf_of [dict get $scan_prev $inst]] ne "")} {
        continue
    }
    set run [list $inst]
    while {[dict exists $scan_next [lindex $run end]] && [leaf_of [dict get $scan_next [lindex $run end]]] ne ""} {
        lappend run [dict get $scan_next [lindex $run end]]
    }
    if {[llength $run] < 4} {
        continue
    }
    set first [lindex $run 0]
    set last  [lindex $run end]
    set middle [lrange $run 1 end-1]
    set rank [dict create [leaf_of $first] -1]
    set keyed {}
    foreach member $middle {
        set leaf [leaf_of $member]
        if {![dict exists $rank $leaf]} {
            dict set rank $leaf [dict size $rank]
        }
    }
    dict set rank [leaf_of $last] [dict size $rank]
    set index 0
    foreach member $middle {
        lappend keyed [list [dict get $rank [leaf_of $member]] [incr index] $member]
    }
    set order [list $first]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    lappend order $last
    for {set position 1} {$position < [llength $run]} {incr position} {
        if {[leaf_of [lindex $run $position]] ne [leaf_of [lindex $run [expr {$position - 1}]]]} {
            incr crossings_before
        }
        if {[leaf_of [lindex $order $position]] ne [leaf_of [lindex $order [expr {$position - 1}]]]} {
            incr crossings_after
        }
        set scan_in [[lindex $order $position] findITerm SCD]
        $scan_in disconnect
        $scan_in connect [[[lindex $order [expr {$position - 1}]] findITerm Q] getNet]
    }
    incr runs
}
puts "cts: scan chains in leaf order, $runs runs, leaf crossings $crossings_before before and\
      $crossings_after after"

read_built_constraints
estimate_parasitics -placement
report_slack "cts: tree"

# ------------------------------------------------------------------------------
# SRAM clocks ahead of the registers
# ------------------------------------------------------------------------------
# The SRAM read takes most of a cycle, and hold into its inputs is the
# closest of the chip. Each leaf buffer that clocks SRAM pins alone is moved
# onto the net of the core clock's tree, near it and with room for a load,
# whose arrival brings the pins nearest SRAM_ADVANCE ahead of the mean of the
# registers. Nets behind clock gates are left out.
proc buffered_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend found {*}[buffered_nets [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] \
                arrival_max_rise]
}

set found [clock_arrivals clk max [clock_dividers] 0]
set register_mean [expr {[tcl::mathop::+ {*}[dict values $found]] / [dict size $found]}]
set target [expr {$register_mean - $::env(SRAM_ADVANCE)}]

set taps {}
foreach net [buffered_nets [[[$block findInst u_core.u_clk_rst.u_mux_clk.u_cell] findITerm X] getNet]] {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        lappend taps [list $net $driver]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BLOCK* [[$inst getMaster] getType]]} {
        continue
    }
    foreach pin {A_CLK A_BIST_CLK} {
        set driver [driver_of [[$inst findITerm $pin] getNet]]
        if {$driver ne "NULL"} {
            dict set leaves [[$driver getInst] getName] [$driver getInst]
        }
    }
}
set advanced 0
dict for {name leaf} $leaves {
    set sink ""
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            if {![string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
                set sink ""
                break
            }
            set sink $iterm
        }
    }
    if {$sink eq ""} {
        continue
    }
    set input [$leaf findITerm A]
    set through [expr {[pin_arrival $sink] - [pin_arrival $input]}]
    lassign [$leaf getLocation] lx ly
    set best [list [expr {abs([pin_arrival $input] + $through - $target)}] [$input getNet]]
    foreach tap $taps {
        lassign $tap net tap_driver
        lassign [[$tap_driver getInst] getLocation] x y
        set distance [microns [expr {abs($x - $lx) + abs($y - $ly)}]]
        if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) || $distance > $::env(SRAM_TAP_REACH)} {
            continue
        }
        set miss [expr {abs([pin_arrival $tap_driver] + $through - $target)}]
        if {$miss < [lindex $best 0]} {
            set best [list $miss $net]
        }
    }
    if {[lindex $best 1] ne [$input getNet]} {
        $input disconnect
        $input connect [lindex $best 1]
        incr advanced
    }
}
puts "cts: $advanced SRAM leaves moved on the tree, aiming $::env(SRAM_ADVANCE) ns ahead of\
      [format %.3f $register_mean] ns"

# ------------------------------------------------------------------------------
# Divider clock
# ------------------------------------------------------------------------------
# The tree builder hangs the divider next to the root, about 2 ns ahead of the
# registers. In the scan mode the divider is a plain chain register, and that
# lead breaks the port-register window, so its clock pin moves down the tree
# to the earliest net within DIVIDER_LEAD of the registers' mean. The divided
# clock's registers then follow the core clock's by that much more in the
# functional mode, which the repair below balances on its hold side. Only
# nets of the cells in DIVIDER_TAP_CELLS can take the long wire to the
# divider, which ends at a buffer beside it so that the divider's own clock
# edge stays sharp: wired straight to the divider, a leaf net 1.2 mm away gave
# its clock pin a 359 ps edge at the typical corner. With DIVIDER_TAP_CELLS
# empty the pin joins the net itself.
foreach pin [clock_dividers] {
    set divider [$block findInst [file dirname $pin]]
    set clock_pin [$divider findITerm CLK]
    set target [expr {$register_mean - $::env(DIVIDER_LEAD)}]
    set best ""
    foreach tap $taps {
        lassign $tap net tap_driver
        set arrival [pin_arrival $tap_driver]
        set cell [[[$tap_driver getInst] getMaster] getName]
        if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) || $arrival < $target \
                || ($::env(DIVIDER_TAP_CELLS) ne "" && $cell ni $::env(DIVIDER_TAP_CELLS))} {
            continue
        }
        if {$best eq "" || $arrival < [lindex $best 0]} {
            set best [list $arrival $net]
        }
    }
    if {$best eq ""} {
        error "cts: no tree net within $::env(DIVIDER_LEAD) ns of the registers for [$divider getName]"
    }
    set before [pin_arrival $clock_pin]
    $clock_pin disconnect
    if {$::env(DIVIDER_TAP_CELLS) ne ""} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_SPLIT_BUFFER)] port_split_divider]
        set branch [odb::dbNet_create $block port_split_divider_net]
        [$buffer findITerm A] connect [lindex $best 1]
        [$buffer findITerm X] connect $branch
        $clock_pin connect $branch
        $buffer setLocation {*}[$divider getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
    } else {
        $clock_pin connect [lindex $best 1]
    }
    puts [format "cts: divider clock from %.3f to %.3f ns, on %s" $before [lindex $best 0] [[lindex $best 1] getName]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Repairs leave nets under case analysis alone, but scan_en and test_mode
# switch in the scan mode and need a buffer tree, so both are repaired with
# their case analysis lifted for the while.
# The enable's tree and the reset's are built again first.
source flow/scan_timing.tcl
foreach port {scan_en rst_n} {
    lassign [rebuild_input_tree $port] cells loads
    puts "cts: $port tree of $cells buffers and inverters to $loads loads taken out"
}

# The scan clock reaches the root multiplexers' scan inputs over a net that
# placement buffered for slew alone, about 1.7 ns at the slow corner, and the
# whole scan mode's latency carries that. One strong buffer in front of the pad
# drives the multiplexers instead, and repairs leave the net alone.
lassign [rebuild_input_tree scan_clk] cells loads
set scan_root [insert_after [[[pad_of scan_clk] findITerm p2c] getNet] $::env(SCAN_CLOCK_BUFFER) scan_clk_root \
                   [front_of [pad_of scan_clk]]]
$scan_root setDoNotTouch 1
[[$scan_root findITerm X] getNet] setDoNotTouch 1
puts "cts: scan_clk buffers taken out ($cells), $loads multiplexer inputs on [$scan_root getName]"

# The tree builder may copy root multiplexers, and the fanout limit of 8
# holds on this net too: the inputs then split evenly under buffers of the
# same kind, so that every multiplexer sees the same delay from the pad.
set root_net [[$scan_root findITerm X] getNet]
set inputs {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend inputs $iterm
    }
}
set groups [expr {([llength $inputs] + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
if {$groups > 1} {
    set per_group [expr {([llength $inputs] + $groups - 1) / $groups}]
    $root_net setDoNotTouch 0
    for {set group 0} {$group < $groups} {incr group} {
        set branch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_CLOCK_BUFFER)] \
                        scan_clk_root_$group]
        set branch_net [odb::dbNet_create $block scan_clk_root_${group}_net]
        [$branch findITerm A] connect $root_net
        [$branch findITerm X] connect $branch_net
        foreach iterm [lrange $inputs [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]] {
            move_iterm $iterm $branch_net
        }
        $branch setLocation {*}[$scan_root getLocation]
        $branch setPlacementStatus PLACED
        $branch setDoNotTouch 1
        $branch_net setDoNotTouch 1
    }
    $root_net setDoNotTouch 1
    puts "cts: scan_clk root split under $groups buffers of $per_group inputs at most"
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_built_constraints
puts "cts: [hold_input_tree scan_en] buffers of the scan_en tree kept from repair"

# The test modes join the functional one, so that every repair from here on
# keeps all three: the scan clock is balanced, the tester inputs delayed, and
# setup and hold repaired over every mode and corner.
add_test_modes
estimate_parasitics -placement
report_mode_slack "cts: modes"
set scan_report [open $report_dir/cts_scan.rpt w]
puts $scan_report "Scan mode: delay cells at the root multiplexers' scan inputs and after the"
puts $scan_report "tester inputs' pads (flow/scan_timing.tcl), figures from placement estimates."
puts $scan_report ""
balance_scan_clock $scan_report
puts $scan_report ""
estimate_parasitics -placement
delay_tester_inputs $scan_report
close $scan_report
estimate_parasitics -placement
report_mode_slack "cts: scan balanced"

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
set_hold_margins
repair_timing -hold -hold_margin 0 -setup_margin $::env(HOLD_SETUP_GUARD)
read_mode_constraints
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_slack "cts: repaired"
report_mode_slack "cts: repaired"
puts "cts: repaired [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------
# Nets that drive other tree cells get double width and spacing. The rule is
# given after repair, which can stop on nets that carry one.
create_ndr -name clock_trunk -width $::env(TRUNK_WIDTH) -spacing $::env(TRUNK_SPACING)
set trunks 0
foreach root {clk pix spi dsc} {
    set root_net [[[$block findInst u_core.u_clk_rst.u_mux_$root.u_cell] findITerm X] getNet]
    foreach net [tree_nets $root_net] {
        set drives_tree 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
                set drives_tree 1
            }
        }
        if {$drives_tree} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
}
puts "cts: $trunks trunk nets on the clock_trunk rule"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_clock_latency -digits 3 > $report_dir/cts_latency.rpt
report_clock_skew -digits 3 > $report_dir/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt

# Port registers and SRAM clock pins against the mean arrival of their clock's
# registers; no SRAM clock is moved off the tree on purpose.
set dividers [clock_dividers]

# Registers at the signal pads, by the chains that link them to their pads.
set pad_registers {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set pad [pad_of [$bterm getName]]
    set output [$pad findITerm c2p]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set cells [chain_to_register $pad]
    } elseif {[$pad findITerm p2c] ne "NULL" && [[$pad findITerm p2c] getNet] ne "NULL"} {
        set cells [chain_from_pad $pad]
    } else {
        continue
    }
    foreach inst $cells {
        if {[is_flop $inst]} {
            lappend pad_registers [string map {\\ ""} "[$inst getName]/CLK"]
        }
    }
}

set channel [open $report_dir/cts_ports.rpt w]
puts $channel "Offsets of the registers at signal pads and of the SRAM clock pins from the"
puts $channel "mean clock arrival at the registers (late at the slow corner, early at the"
puts $channel "fast corner). The SRAM clocks run ahead on purpose."
foreach clock {clk dsc_clk_div pix_clk spi_sclk} {
    foreach edge {max min} corner {slow fast} {
        set registers [dict values [clock_arrivals $clock $edge $dividers 0]]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        puts $channel ""
        puts $channel [format "%s %s: mean of %d registers %.3f ns" $clock $corner [llength $registers] $mean]
        set ports 0.0
        set srams 0.0
        dict for {pin arrival} [clock_arrivals $clock $edge $dividers] {
            set offset [expr {$arrival - $mean}]
            if {$pin in $pad_registers} {
                set ports [expr {max($ports, abs($offset))}]
            } elseif {[string match *u_macro/A*CLK $pin]} {
                set srams [expr {min($srams, $offset)}]
            } else {
                continue
            }
            puts $channel [format "  %-56s %7.3f  %+7.3f" $pin $arrival $offset]
        }
        set summary [format "pad registers within %.3f ns of the mean" $ports]
        if {$srams < 0} {
            append summary [format ", SRAM clocks up to %.3f ns ahead" [expr {-$srams}]]
        }
        puts $channel "  $summary"
        puts [format "cts: %-11s %s %s" $clock $corner $summary]
    }
}
close $channel

# Buffer trees of the test ports, which placement saw under case analysis.
proc buffer_tree {net depth} {
    set loads 0
    set buffers 0
    set fanout [expr {[llength [$net getITerms]] - 1}]
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
            lassign [buffer_tree [$output getNet] [expr {$depth + 1}]] sub_loads sub_buffers sub_fanout sub_depth
            incr loads $sub_loads
            incr buffers [expr {$sub_buffers + 1}]
            set fanout [expr {max($fanout, $sub_fanout)}]
            set deepest [expr {max($deepest, $sub_depth)}]
        } else {
            incr loads
        }
    }
    return [list $loads $buffers $fanout $deepest]
}
foreach port {scan_en test_mode} {
    lassign [buffer_tree [[[pad_of $port] findITerm p2c] getNet] 0] loads buffers fanout depth
    puts "cts: $port drives $loads pins through $buffers buffers, $depth levels, largest fanout $fanout"
}

report_clock_trees cts $report_dir/cts_clocks.rpt
report_slack "cts: final"
save_stage 7_cts
