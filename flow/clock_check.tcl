# ==============================================================================
# clock_check.tcl : clock tree figures of a routed database, one corner
# ==============================================================================

source flow/stages.tcl

set corner $::env(CLOCK_CHECK_CORNER)
set scene  [lindex [split $corner _] 0]
set edge   [expr {$scene eq "fast" ? "min" : "max"}]
set spef   $::env(CLOCK_CHECK_SPEF)

# ------------------------------------------------------------------------------
# Database, libraries and constraints
# ------------------------------------------------------------------------------
read_db $::env(CLOCK_CHECK_DB)
define_corners $scene
foreach lib $::env(CLOCK_CHECK_LIBS) {
    read_liberty -corner $scene $lib
}
set_cmd_units -time ns -capacitance pF
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The sign-off sets the path divider from the header. The timer here keeps
# its default, so any other divider is refused.
set channel [open $spef]
set header [read $channel 4096]
close $channel
if {![regexp -line {^\*DIVIDER\s+(\S+)} $header -> divider] || $divider ne "/"} {
    error "clock_check: $spef does not divide paths with /"
}
read_spef -corner $scene $spef

set output [open $::env(CLOCK_CHECK_OUT) w]
puts $output "corner $corner"
puts $output "edge [expr {$edge eq "max" ? "late" : "early"}]"
puts $output "database $::env(CLOCK_CHECK_DB)"
puts $output "parasitics $spef"
foreach lib $::env(CLOCK_CHECK_LIBS) {
    puts $output "liberty $lib"
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# ------------------------------------------------------------------------------
# Parasitics of the clock nets
# ------------------------------------------------------------------------------
# Only the nets from a clock port to its pad carry no extracted wire.
set clock_nets [sta::find_all_clk_nets]
set net_of {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        dict set net_of [plain [$iterm getName]] $net
    }
    foreach bterm [$net getBTerms] {
        dict set net_of [plain [$bterm getName]] $net
    }
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $text] != 2} {
    error "clock_check: cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [split $text \n] {
    set name [plain [string trim $line]]
    if {[dict exists $net_of $name]} {
        dict set unannotated [dict get $net_of $name] 1
    }
}
set port_nets 0
set missing {}
foreach net [dict keys $unannotated] {
    if {[llength [$net getBTerms]]} {
        incr port_nets
    } else {
        lappend missing [plain [$net getName]]
    }
}
puts $output "clock_nets [llength $clock_nets] port_nets $port_nets unannotated [llength $missing]"
foreach name [lsort $missing] {
    puts $output "unannotated $name"
}

# ------------------------------------------------------------------------------
# Arrivals by clock
# ------------------------------------------------------------------------------
# Late arrivals at the slow and typical corners, early ones at the fast corner.
# Every pin takes the clock's rising edge, the latches' too, because the clk
# pad passes the falling edge about 0.7 ns later at the slow corner.
set dividers [clock_dividers]

proc register_arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [plain [get_full_name $pin]]
        if {$name in $::dividers || [get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_CELLS)} {
            continue
        }
        dict set found $name [scene_clock_arrival $pin $::scene $::edge $clock]
    }
    if {![dict size $found]} {
        error "clock_check: no register is clocked by $clock"
    }
    return $found
}

foreach clock {clk dsc_clk_div pix_clk spi_sclk} {
    set found [register_arrivals $clock]
    set order [lsort -real -stride 2 -index 1 $found]
    set mean [expr {[tcl::mathop::+ {*}[dict values $found]] / [dict size $found]}]
    puts $output [format "clock %s pins %d least %.4f mean %.4f most %.4f earliest %s latest %s" $clock \
                      [dict size $found] [lindex $order 1] $mean [lindex $order end] [lindex $order 0] \
                      [lindex $order end-1]]
    if {$clock eq "clk"} {
        set core_mean $mean
    }
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------
# Every Liberty clock pin that a clock reaches: registers, latches, clock
# gates and the SRAM clock pins.
set sinks {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    set port [get_property $pin liberty_port]
    if {$port ne "" && [get_property $port is_clock] && [llength [get_property $pin clocks]]} {
        lappend sinks $pin
    }
}

# SRAM clock pins against the core registers
foreach pin $sinks {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_CELLS) && "clk" in $clocks} {
        set arrival [scene_clock_arrival $pin $scene $edge clk]
        puts $output [format "sram %s arrival %.4f offset %+.4f" [plain [get_full_name $pin]] $arrival \
                          [expr {$arrival - $core_mean}]]
    }
}

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------
# Limits straight from the Liberty files: the pin's max_transition, else the
# library's default.
proc transition_limits {files} {
    set limits {}
    foreach file $files {
        set channel [open $file]
        regsub -all {/\*.*?\*/} [read $channel] {} text
        close $channel
        set scale 1.0
        set default ""
        set cells {}
        set depth 0
        set pins {}
        set pin_depth -1
        foreach line [split $text \n] {
            if {[regexp {^\s*time_unit\s*:\s*"?1([np]s)} $line -> unit]} {
                set scale [expr {$unit eq "ps" ? 0.001 : 1.0}]
            } elseif {[regexp {^\s*default_max_transition\s*:\s*"?([-0-9.eE+]+)} $line -> value]} {
                set default [expr {$value * $scale}]
            } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
                lappend cells $cell
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> names]} {
                set pins [lmap name [split $names ,] { string trim $name }]
                set pin_depth $depth
            } elseif {$depth == $pin_depth + 1 \
                          && [regexp {^\s*max_transition\s*:\s*"?([-0-9.eE+]+)} $line -> value]} {
                foreach pin $pins {
                    dict set limits $cell/$pin [expr {$value * $scale}]
                }
            }
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth <= $pin_depth} {
                set pin_depth -1
            }
        }
        foreach cell $cells {
            dict set limits $cell/* $default
        }
    }
    return $limits
}

set limits [transition_limits $::env(CLOCK_CHECK_LIBS)]
set classes {register latch gate sram}
set sink_names {}
foreach class $classes {
    dict set worst $class {pins 0 over 0 margin {} pin - slew 0 limit none}
}
foreach pin $sinks {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    if {$cell in $::env(MACRO_CELLS)} {
        set class sram
    } elseif {![get_property $pin is_register_clock]} {
        set class gate
    } elseif {[string match GATE* $lib_pin]} {
        set class latch
    } else {
        set class register
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[dict exists $limits $cell/$lib_pin]} {
        set limit [dict get $limits $cell/$lib_pin]
    } elseif {[dict exists $limits $cell/*] && [dict get $limits $cell/*] ne ""} {
        set limit [dict get $limits $cell/*]
    } else {
        error "clock_check: no transition limit for $cell/$lib_pin"
    }
    set record [dict get $worst $class]
    dict incr record pins
    if {$slew > $limit} {
        dict incr record over
    }
    set margin [expr {$limit - $slew}]
    if {[dict get $record margin] eq "" || $margin < [dict get $record margin]} {
        dict set record margin $margin
        dict set record pin [plain [get_full_name $pin]]
        dict set record slew $slew
        dict set record limit $limit
    }
    dict set worst $class $record
    dict set sink_names [plain [get_full_name $pin]] 1
}
foreach class $classes {
    dict with worst $class {
        puts $output [format "slew %s pins %d worst %s slew %.4f limit %s over %d" $class $pins $pin $slew \
                          [expr {$limit eq "none" ? $limit : [format %.4f $limit]}] $over]
    }
}

# The timer's own count of clock pins over their limit, as a check on the
# limits read above.
with_output_to_variable text { report_check_types -max_slew -violators }
set timer_over 0
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && [dict exists $sink_names [plain $name]]} {
        incr timer_over
    }
}
puts $output "slew timer over $timer_over"

# ------------------------------------------------------------------------------
# Tree of clk by level
# ------------------------------------------------------------------------------
# Cells from the clk pad, by their depth below the root multiplexer. Cells
# between the pad and that multiplexer take negative levels.
set pad [pad_of clk]
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [plain [get_full_name $pin]] 1
}
set in_tree {}
foreach net $clock_nets {
    dict set in_tree $net 1
}
set depth_of {}
set nets [list [[$pad findITerm p2c] getNet] 1]
while {[llength $nets]} {
    set nets [lassign $nets net depth]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $depth_of $inst] || [[$inst getMaster] isBlock] \
                || [dict exists $register_pins [plain [$iterm getName]]]} {
            continue
        }
        foreach driven [$inst getITerms] {
            if {[$driven isOutputSignal] && [$driven getNet] ne "NULL" && [dict exists $in_tree [$driven getNet]]} {
                dict set depth_of $inst $depth
                lappend nets [$driven getNet] [expr {$depth + 1}]
            }
        }
    }
}

set root ""
dict for {inst depth} $depth_of {
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]] \
            && ($root eq "" || $depth < [dict get $depth_of $root])} {
        set root $inst
    }
}
if {$root eq ""} {
    error "clock_check: no root multiplexer behind the clk pad"
}
set pad_pin [get_pins [plain [$pad getName]]/p2c]
set root_pin [get_pins [plain [$root getName]]/X]
puts $output [format "root pad %s %.4f mux %s %.4f" [plain [$pad getName]] \
                  [scene_clock_arrival $pad_pin $scene $edge clk] [plain [$root getName]] \
                  [scene_clock_arrival $root_pin $scene $edge clk]]

set counts {}
dict for {inst depth} $depth_of {
    dict incr counts [list [expr {$depth - [dict get $depth_of $root]}] [[$inst getMaster] getName]]
}
foreach key [lsort -integer -index 0 [lsort -index 1 [dict keys $counts]]] {
    puts $output "tree [lindex $key 0] [lindex $key 1] [dict get $counts $key]"
}

puts $output end
close $output
puts "clock_check: $corner written to $::env(CLOCK_CHECK_OUT)"
