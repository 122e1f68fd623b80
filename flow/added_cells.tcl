# ==============================================================================
# added_cells.tcl : cells added after synthesis, by kind
# ==============================================================================

source flow/stages.tcl
source flow/scan_timing.tcl

set run_build  $::env(RUN_BUILD)
set report_dir $::env(ADDED_DIR)
set stages     $::env(ADDED_STAGES)
set final      [lindex $stages end]
set placement_stage [lsearch -inline -glob $stages *_place]
file mkdir $report_dir
set started [clock seconds]

proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# ------------------------------------------------------------------------------
# Stage cell lists
# ------------------------------------------------------------------------------
# The layout tool loads one database per run, so the stages are compared by
# the component lists of their DEF files and only the final one is loaded.
proc read_components {file} {
    set channel [open $file]
    while {[gets $channel line] >= 0 && ![string match "COMPONENTS *" $line]} {}
    set cells [dict create]
    while {[gets $channel line] >= 0 && ![string match "END COMPONENTS*" $line]} {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            dict set cells $name $master
        }
    }
    close $channel
    if {![dict size $cells]} {
        error "added_cells: no components in $file"
    }
    return $cells
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc thousands {number} {
    set text [format %.0f $number]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

proc stage_label {stage} {
    return [regsub {^\d+_} $stage {}]
}

# Buffers inserted by the repairs carry a name stem and a running number that
# counts on across stages, so the number orders them within a stage.
set design_stems {fanout load_slew max_cap max_length wire}

proc numbered {name} {
    if {[regexp {^([a-z_]*[a-z])(\d+)$} $name -> stem number]} {
        return [list $stem $number]
    }
    return {}
}

# ------------------------------------------------------------------------------
# Synthesis netlist
# ------------------------------------------------------------------------------
set netlist $run_build/synth/$::env(DESIGN_TOP).v
set synth_cells [llength [regexp -all -inline -line {^\s+\w+\s+(?:\\\S+|[\w$]+)\s*\($} [read_text $netlist]]]
puts "added_cells: $synth_cells cells in $netlist"

# ------------------------------------------------------------------------------
# Stage by stage
# ------------------------------------------------------------------------------
# Each added cell keeps the stage that added it. The design repair of a stage
# takes the lowest numbers, as many as its log counts; numbers below them at
# placement come from the timing-driven global placement.
set pad_ring [concat $::env(BONDPAD_CELL) sg13g2_Corner $::env(IO_FILLERS)]
set origin [dict create]
set taken_out {}
set stage_rows {}
foreach stage $stages {
    set cells [read_components $::env(STAGE_DIR)/$stage.def]
    if {![info exists floorplan]} {
        set ring 0
        dict for {name master} $cells {
            if {[regexp {^sg13g2_Filler\d+$} $master] || $master in $pad_ring} {
                incr ring
            }
        }
        if {[dict size $cells] - $ring != $synth_cells} {
            error "added_cells: $stage holds [expr {[dict size $cells] - $ring}] cells besides the pad ring,\
                   synthesis $synth_cells"
        }
        set floorplan $cells
        set previous $cells
        puts "added_cells: $stage [dict size $cells] cells, $ring of the pad ring ([elapsed])"
        continue
    }
    set added {}
    set removed_synth 0
    set removed_added 0
    set resized 0
    dict for {name master} $cells {
        if {![dict exists $previous $name]} {
            lappend added $name
            dict set origin $name $stage
        } elseif {[dict get $previous $name] ne $master} {
            incr resized
            lappend resize_pairs($stage) [dict get $previous $name] $master
        }
    }
    dict for {name master} $previous {
        if {![dict exists $cells $name]} {
            if {[dict exists $floorplan $name]} {
                incr removed_synth
            } else {
                incr removed_added
                lappend taken_out [list $name $master [dict get $origin $name] $stage]
            }
        }
    }

    # Numbers of the design repair
    set numbers {}
    foreach name $added {
        lassign [numbered $name] stem number
        if {$stem in $design_stems} {
            lappend numbers $number
        }
    }
    if {[llength $numbers]} {
        set log $run_build/logs/$stage.log
        set counts [regexp -all -inline -line {RSZ-0038\] Inserted (\d+) buffers} [read_text $log]]
        if {![llength $counts]} {
            error "added_cells: $log gives no count of the design repair"
        }
        set inserted 0
        foreach {line count} $counts {
            incr inserted $count
        }
        # A later repair of the stage can take out the design repair's lowest
        # buffers, so its block may start below the lowest number left. The
        # block holds that number and none of another repair, tie copies
        # included, and reaches as high as those allow.
        set lowest [tcl::mathfunc::min {*}$numbers]
        set first [expr {$lowest - $inserted + 1}]
        set highest_start $lowest
        foreach name $added {
            lassign [numbered $name] stem number
            if {$stem in $design_stems} {
                continue
            }
            # Tie copies end in the running number
            if {$stem eq ""} {
                if {![string match sg13g2_tie* [dict get $cells $name]] || [regexp {^(spare_|scan_tie_)} $name]
                    || ![regexp {_(\d+)$} $name -> number]} {
                    continue
                }
            }
            if {$number < $lowest} {
                set first [expr {max($first, $number + 1)}]
            } elseif {$number - $inserted < $highest_start} {
                set highest_start [expr {$number - $inserted}]
                set intruder $name
            }
        }
        if {$highest_start < $first} {
            error "added_cells: $intruder lies among the design repair's numbers $lowest to\
                   [expr {$lowest + $inserted - 1}] of $stage"
        }
        set last [expr {$highest_start + $inserted - 1}]
        set design_range($stage) [list $first $last]
        puts "added_cells: $stage design repair of $inserted buffers within numbers $first to $last,\
              lowest left $lowest"
    }
    lappend stage_rows [list $stage [llength $added] $removed_synth $removed_added $resized]
    puts "added_cells: $stage [llength $added] added, [expr {$removed_synth + $removed_added}] removed,\
          $resized changed ([elapsed])"
    set previous $cells
}
set final_cells $previous
unset previous

# ------------------------------------------------------------------------------
# Final stage with the flow's modes and extracted parasitics
# ------------------------------------------------------------------------------
open_corners $final
read_built_constraints
add_test_modes

set block [ord::get_db_block]
set db    [ord::get_db]
set spef  $::env(STAGE_DIR)/$final.spef
if {![file exists $spef]} {
    error "added_cells: no extraction $spef"
}
set text [read_text $spef]
foreach corner {slow fast} scale [list $::env(RC_SCALE_SLOW) $::env(RC_SCALE_FAST)] {
    set scaled $report_dir/${final}_$corner.spef
    set channel [open $scaled w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    foreach scene [list $corner bist_$corner scan_$corner] {
        read_spef -corner $scene $scaled
    }
    file delete $scaled
}
unset text
report_mode_slack "added_cells"
puts "added_cells: $final loaded ([elapsed])"

proc master_area {master} {
    if {![info exists ::area_of($master)]} {
        set cell [$::db findMaster $master]
        if {$cell eq "NULL"} {
            error "added_cells: no master $master"
        }
        set ::area_of($master) [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]]}]
    }
    return $::area_of($master)
}

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
proc is_buffer_like {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set port_of_pad [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        if {![catch {pad_of [$bterm getName]} pad]} {
            dict set port_of_pad [$pad getName] [$bterm getName]
        }
    }
}

# Kind of a pin that a buffer chain ends on, from its cell and pin names.
proc pin_kind {master pin} {
    if {$master in $::env(MACRO_CELLS)} {
        return sram
    }
    if {[string match sg13g2_IOPad* $master] || $master eq ""} {
        return output
    }
    if {$master eq $::env(LOCKUP_CELL)} {
        return [expr {$pin eq "D" ? "scan_in" : "other"}]
    }
    if {[string match sg13g2_*df* $master]} {
        switch $pin {
            SCD     { return scan_in }
            SCE     { return scan_enable }
            D       { return data }
            RESET_B { return reset }
            default { return other }
        }
    }
    if {[string match sg13g2_slgcp* $master]} {
        return clock_gate
    }
    return logic
}

# Sink pins below a cell through buffers, inverters and delay cells.
proc sinks_of {inst} {
    set kinds [dict create]
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return $kinds
    }
    set walk [list [$output getNet]]
    set visits 0
    while {[llength $walk] && [incr visits] < 50000} {
        set walk [lassign $walk net]
        foreach bterm [$net getBTerms] {
            dict incr kinds output
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[is_buffer_like $master]} {
                set next [output_of $load]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                    lappend walk [$next getNet]
                }
            } else {
                dict incr kinds [pin_kind $master [[$iterm getMTerm] getName]]
            }
        }
    }
    return $kinds
}

# Source above a cell through buffers: a register, an input port or logic.
proc source_of {inst} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return [list logic [$inst getName]]
        }
        set driver [driver_of [$input getNet]]
        if {$driver eq "NULL"} {
            return [list port [[lindex [[$input getNet] getBTerms] 0] getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $::port_of_pad [$inst getName]]} {
            return [list port [dict get $::port_of_pad [$inst getName]]]
        }
        if {[string match sg13g2_*df* $master] || $master eq $::env(LOCKUP_CELL)} {
            return [list register [$inst getName]]
        }
        if {![is_buffer_like $master]} {
            return [list logic [$inst getName]]
        }
    }
    return [list logic [$inst getName]]
}

# Clock of a tree cell: up through buffers, clock gates and the multiplexers'
# functional inputs to a clock's source.
set_mode func
set source_clock [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set source_clock [get_full_name $source] [get_name $clock]
    }
}

proc clock_of {inst} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set master [[$inst getMaster] getName]
        set output [output_of $inst]
        set name "[string map {\\ ""} [$inst getName]]/[[$output getMTerm] getName]"
        if {[dict exists $::source_clock $name]} {
            return [dict get $::source_clock $name]
        }
        if {[dict exists $::port_of_pad [$inst getName]]} {
            set port [dict get $::port_of_pad [$inst getName]]
            if {[dict exists $::source_clock $port]} {
                return [dict get $::source_clock $port]
            }
            return $port
        }
        if {[string match sg13g2_mux2* $master]} {
            set input [$inst findITerm A0]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[is_buffer_like $master]} {
            set input [$inst findITerm A]
        } else {
            break
        }
        set driver [driver_of [$input getNet]]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
    }
    return [clock_below $inst]
}

# Clock defined below a tree cell, as on the divider's output, one cell after
# the register.
proc clock_below {inst} {
    set walk [list $inst]
    while {[llength $walk]} {
        set walk [lassign $walk inst]
        set output [output_of $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set name "[string map {\\ ""} [$inst getName]]/[[$output getMTerm] getName]"
        if {[dict exists $::source_clock $name]} {
            return [dict get $::source_clock $name]
        }
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isOutputSignal] && [is_buffer_like [[[$iterm getInst] getMaster] getName]]} {
                lappend walk [$iterm getInst]
            }
        }
    }
    return "no clock"
}

# Cells of the test input trees, which the design repair builds again.
set test_tree [dict create]
foreach port {scan_en test_mode rst_n} {
    set walk [list [[[pad_of $port] findITerm p2c] getNet]]
    while {[llength $walk]} {
        set walk [lassign $walk net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [is_buffer_like [[$inst getMaster] getName]]} {
                dict set test_tree [$inst getName] $port
                set output [output_of $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend walk [$output getNet]
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------
# Group and kind of an added cell from its name, master and stage.
proc cell_kind {name master stage} {
    if {$master in $::env(FILL_CELLS) || $master in $::env(DECAP_CELLS)} {
        return [list fill [expr {$master in $::env(DECAP_CELLS) ? "decap" : "fill"}]]
    }
    if {[regexp {^spare_\d+_tie_} $name]} {
        return [list spares ties]
    }
    if {[regexp {^spare_\d+_} $name]} {
        return [list spares cells]
    }
    if {$master eq $::env(ANTENNA_DIODE)} {
        return [list antenna [expr {[string match pad_diode_* $name] ? "output pads" : "router"}]]
    }
    if {[regexp {^scan_lockup_\d+$} $name]} {
        return [list scan "lockup latches"]
    }
    if {[string match scan_tie_* $name]} {
        return [list ties "scan inputs"]
    }
    if {$name eq "scan_lockup_tie"} {
        return [list ties "lockup reset"]
    }
    if {[string match sg13g2_tie* $master]} {
        return [list ties "repair copies"]
    }
    if {[string match scan_balance_* $name]} {
        return [list "scan clock" [expr {$master eq $::env(SCAN_DELAY_CELL) ? "balance" : "trim"}]]
    }
    if {$name eq "scan_clk_root"} {
        return [list "scan clock" "root buffer"]
    }
    if {[regexp {^scan_clk_root_\d+$} $name]} {
        return [list "scan clock" "root branches"]
    }
    if {[regexp {^scan_hold_(.+)_\d+$} $name]} {
        return [list "tester inputs" "delay cells"]
    }
    if {[string match *_rebuilt_inv $name]} {
        return [list "repair_design" "test input trees"]
    }
    if {[string match port_split_* $name]} {
        return [list "clock tree" "descriptor port splits"]
    }
    if {[string match clkbuf_* $name]} {
        return [list "clock tree" buffers]
    }
    if {[string match clone_* $name] || [regexp {\.u_cell_copy\d+$} $name]} {
        return [list "clock tree" "gate copies"]
    }
    lassign [numbered $name] stem number
    if {$stem eq "clkgate_enable"} {
        return [list "clock tree" "enable buffers"]
    }
    if {$stem eq "hold"} {
        return [list hold $stage]
    }
    if {$stem ne ""} {
        if {[info exists ::design_range($stage)]} {
            lassign $::design_range($stage) first last
            if {$number >= $first && $number <= $last} {
                return [list "repair_design" $stem]
            }
            if {$number < $first && $stage eq $::placement_stage} {
                return [list "repair_design" "global placement"]
            }
        }
        return [list "setup repair" $stem]
    }
    return [list other $name]
}

# ------------------------------------------------------------------------------
# Added cells of the final stage
# ------------------------------------------------------------------------------
# Count and area under a key of a table.
proc tally {table key area} {
    upvar #0 $table rows
    lassign {0 0.0} count sum
    if {[dict exists $rows $key]} {
        lassign [dict get $rows $key] count sum
    }
    dict set rows $key [list [incr count] [expr {$sum + $area}]]
}

set kind_rows [dict create]
set hold_cells {}
set repair_cells {}
set unclassified {}
set missing {}
set csv [open $report_dir/added_cells.csv w]
puts $csv "cell,master,stage,group,kind,area,source,drives,mode,excess,class,start,end,[join {slow fast bist_slow bist_fast scan_slow scan_fast} ,]"
dict for {name master} $final_cells {
    if {[dict exists $floorplan $name]} {
        continue
    }
    set stage [dict get $origin $name]
    lassign [cell_kind $name $master $stage] group kind
    set area [master_area $master]
    if {$group eq "other"} {
        lappend unclassified $name
        continue
    }
    if {$group ne "fill" && [$block findInst $name] eq "NULL"} {
        lappend missing $name
        continue
    }
    if {$group eq "clock tree" && $kind eq "buffers"} {
        set kind [clock_of [$block findInst $name]]
    }
    if {$group eq "repair_design" && [dict exists $test_tree $name]} {
        set kind "[dict get $test_tree $name] tree"
    }
    if {$group eq "hold"} {
        lappend hold_cells $name
        continue
    }
    if {$group in {"repair_design" "setup repair"}} {
        lappend repair_cells [list $name $master $stage $group $kind $area]
        continue
    }
    tally kind_rows [list $group $kind $stage] $area
    if {$group ne "fill"} {
        puts $csv [join [list $name $master $stage $group $kind [format %.2f $area]] ,]
    }
}

# Added cells that a later stage took out, by the kind they were added as
set removed_rows [dict create]
foreach entry $taken_out {
    lassign $entry name master stage removed_at
    lassign [cell_kind $name $master $stage] group kind
    if {$group eq "other"} {
        lappend unclassified $name
        continue
    }
    if {$group eq "hold"} {
        set kind "all paths"
    }
    tally removed_rows [list $group $kind $stage $removed_at] [master_area $master]
}
if {[llength $unclassified]} {
    error "added_cells: no known kind for [llength $unclassified] cells, such as [lrange $unclassified 0 4]"
}
if {[llength $missing]} {
    error "added_cells: [llength $missing] cells of $final.def are not in its database, such as [lrange $missing 0 4]"
}
puts "added_cells: [llength $hold_cells] hold buffers, [llength $repair_cells] repair buffers ([elapsed])"

# ------------------------------------------------------------------------------
# Repair buffers by what they drive
# ------------------------------------------------------------------------------
# The label is the first of these kinds that the chain reaches.
set drive_order {sram scan_in scan_enable clock_gate reset data output logic other}

proc drives_label {kinds} {
    foreach kind $::drive_order {
        if {[dict exists $kinds $kind]} {
            return $kind
        }
    }
    return none
}

set drive_names [dict create sram "SRAM pins" scan_in "scan inputs (SCD)" scan_enable "scan enables (SCE)" \
                     clock_gate "clock gate enables" reset "reset pins" data "register D pins" \
                     output "output pads" logic "logic only" other "other pins" none "no load"]
set repair_drives [dict create]
foreach entry $repair_cells {
    lassign $entry name master stage group kind area
    set inst [$block findInst $name]
    set drives [drives_label [sinks_of $inst]]
    lassign [source_of $inst] source_kind source
    tally kind_rows [list $group $kind $stage] $area
    dict incr repair_drives [list $group $drives]
    puts $csv [join [list $name $master $stage $group $kind [format %.2f $area] $source_kind $drives] ,]
}
puts "added_cells: repair buffers traced ([elapsed])"

# ------------------------------------------------------------------------------
# Hold buffers: mode and path class
# ------------------------------------------------------------------------------
# Every hold repair after placement keeps all three modes at once, each with
# its own margin (set_hold_margins). A buffer is put down to the mode whose
# hold slack through it stands least above that mode's margin. Modes within
# the tolerance of it share the buffer: the functional and BIST modes time
# most paths alike, and all three together are named as such. Where the scan
# mode and one other come that close the mode is left undecided. Placement
# repairs the functional mode alone.
set mode_scenes [dict create func {slow fast} bist {bist_slow bist_fast} scan {scan_slow scan_fast}]
set mode_margin $::env(RUN_HOLD_MARGINS)
set mode_tolerance 0.010

proc hold_paths {pin} {
    set found [dict create]
    foreach scene {slow fast bist_slow bist_fast scan_slow scan_fast} {
        set ends [find_timing_paths -through $pin -path_delay min -scenes $scene]
        if {[llength $ends]} {
            dict set found $scene [lindex $ends 0]
        }
    }
    return $found
}

# Mode label, least slack above the margin, and the mode that holds it.
proc binding_mode {paths stage} {
    set excess [dict create]
    dict for {mode scenes} $::mode_scenes {
        foreach scene $scenes {
            if {[dict exists $paths $scene]} {
                set value [expr {[[dict get $paths $scene] slack] * 1e9 - [dict get $::mode_margin $mode]}]
                if {![dict exists $excess $mode] || $value < [dict get $excess $mode]} {
                    dict set excess $mode $value
                }
            }
        }
    }
    if {![dict size $excess]} {
        return [list "no path" "" scan]
    }
    set least [tcl::mathfunc::min {*}[dict values $excess]]
    set near {}
    foreach mode {func bist scan} {
        if {[dict exists $excess $mode] && [dict get $excess $mode] - $least < $::mode_tolerance} {
            lappend near $mode
        }
    }
    set lead [lindex [lsort -real -stride 2 -index 1 $excess] 0]
    if {$stage eq $::placement_stage} {
        return [list func [expr {[dict exists $excess func] ? [dict get $excess func] : $least}] func]
    }
    if {[llength $near] == 3} {
        return [list "all modes" $least $lead]
    }
    if {"scan" in $near && [llength $near] > 1} {
        return [list undecided $least $lead]
    }
    return [list [join $near +] $least $lead]
}

proc endpoint_kind {end} {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
        return output
    }
    set name [get_full_name $pin]
    return [pin_kind [get_property [get_property $pin instance] ref_name] [string range $name [string last / $name]+1 end]]
}

proc startpoint_kind {end} {
    set pin [get_property $end startpoint]
    if {[get_property $pin is_port]} {
        return [list port [get_full_name $pin]]
    }
    return [list register [get_full_name [get_property $pin instance]]]
}

proc path_class {source_kind source drives mode} {
    if {$source_kind eq "port"} {
        if {$mode eq "scan"} {
            return "tester inputs"
        }
        if {[string match pix_* $source]} {
            return "pixel inputs"
        }
        return "other inputs"
    }
    switch $drives {
        sram        { return "SRAM inputs" }
        scan_in     { return "scan shift, Q to SI" }
        output      { return "outputs" }
        data        { return "register to register" }
        clock_gate  { return "clock gate enables" }
        scan_enable { return "scan enables" }
        reset       { return "reset pins" }
        default     { return "other ($drives)" }
    }
}

set hold_rows [dict create]
set hold_by_stage [dict create]
set hold_detail [dict create]
foreach name $hold_cells {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set stage [dict get $origin $name]
    set area [master_area $master]
    set output [output_of $inst]
    set paths [hold_paths [get_pins "$name/[[$output getMTerm] getName]"]]
    lassign [binding_mode $paths $stage] mode excess lead

    set kinds [sinks_of $inst]
    set drives [drives_label $kinds]
    lassign [source_of $inst] source_kind source
    set start ""
    set end ""
    set path ""
    foreach scene [concat [dict get $mode_scenes $lead] slow fast bist_slow bist_fast scan_slow scan_fast] {
        if {[dict exists $paths $scene]} {
            set path [dict get $paths $scene]
            break
        }
    }
    if {$path ne ""} {
        lassign [startpoint_kind $path] start_kind start
        set end [get_full_name [get_property $path endpoint]]
        # The timed path's end decides among the pins that the chain reaches,
        # and stands for those behind logic; its start stands for a source
        # behind logic.
        set end_kind [endpoint_kind $path]
        if {[dict exists $kinds $end_kind] || [dict exists $kinds logic] || $drives in {logic other none}} {
            set drives $end_kind
        }
        if {$source_kind eq "logic"} {
            set source_kind $start_kind
            set source $start
        }
    }
    set class [path_class $source_kind $source $drives $mode]
    dict set hold_detail $name [list $class $mode $stage $area $lead]
    tally hold_rows [list $class $mode] $area
    tally hold_by_stage [list $stage $mode] $area
    set slacks {}
    foreach scene {slow fast bist_slow bist_fast scan_slow scan_fast} {
        lappend slacks [expr {[dict exists $paths $scene] ? [format %.3f [expr {[[dict get $paths $scene] slack] * 1e9}]] : ""}]
    }
    puts $csv [join [concat [list $name $master $stage hold [stage_label $stage] [format %.2f $area] $source_kind $drives $mode \
                                  [expr {$excess eq "" ? "" : [format %.3f $excess]}] "\"$class\"" "\"$start\"" "\"$end\""] $slacks] ,]
}
close $csv
puts "added_cells: hold buffers classified ([elapsed])"

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
proc rst_table {channel header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set line {}
    foreach value $header width $widths {
        lappend line [format "%-*s" $width $value]
    }
    puts $channel $rule
    puts $channel [string trimright [join $line "  "]]
    puts $channel $rule
    foreach row $rows {
        set line {}
        set index 0
        foreach value $row width $widths {
            lappend line [format [expr {$index && [regexp {^[-+]?[\d,.]+$} $value] ? "%*s" : "%-*s"}] $width $value]
            incr index
        }
        puts $channel [string trimright [join $line "  "]]
    }
    puts $channel $rule
    puts $channel ""
}

set report [open $report_dir/added_cells.rpt w]
set margins [join [lmap {mode margin} $mode_margin {format "%s %.2f" $mode $margin}] ", "]
puts $report "Generated by flow/added_cells.tcl (make added-cells) from $run_build, stages\
              [stage_label [lindex $stages 0]] to [stage_label $final], hold margins $margins ns."
puts $report ""

# Kinds in the final stage
set order {scan "clock tree" "scan clock" "tester inputs" "repair_design" "setup repair" hold antenna spares ties fill}
foreach name $hold_cells {
    lassign [dict get $hold_detail $name] class mode stage area
    tally kind_rows [list hold "all paths" $stage] $area
}
set rows {}
set cells_total 0
set area_total 0.0
set keys [lmap key [dict keys $kind_rows] {concat $key [lsearch $stages [lindex $key 2]]}]
foreach group $order {
    foreach key [lsort -index 1 [lsort -integer -index 3 $keys]] {
        lassign $key key_group kind stage
        if {$key_group ne $group} {
            continue
        }
        set key [lrange $key 0 2]
        lassign [dict get $kind_rows $key] count area
        lappend rows [list $group $kind [stage_label $stage] [thousands $count] [thousands $area]]
        if {$group ne "fill"} {
            incr cells_total $count
            set area_total [expr {$area_total + $area}]
        }
    }
}
lappend rows [list "total" "besides fill and decap" "" [thousands $cells_total] [thousands $area_total]]
puts $report "Cells of the final stage that synthesis did not give, by kind and by the stage that added them:"
puts $report ""
rst_table $report {Group Kind Stage Cells {Area (um2)}} $rows

# Count of the final chip
proc is_logic {master} {
    return [expr {$master ni $::env(FILL_CELLS) && $master ni $::env(DECAP_CELLS) && $master ni $::env(MACRO_CELLS) \
                      && $master ni $::pad_ring && ![string match sg13g2_IOPad* $master] \
                      && ![regexp {^sg13g2_Filler\d+$} $master]}]
}
set final_logic 0
set final_area 0.0
dict for {name master} $final_cells {
    if {[is_logic $master]} {
        incr final_logic
        set final_area [expr {$final_area + [master_area $master]}]
    }
}
set synth_logic 0
set synth_area 0.0
set synth_removed 0
dict for {name master} $floorplan {
    if {[is_logic $master]} {
        incr synth_logic
        set synth_area [expr {$synth_area + [master_area $master]}]
        if {![dict exists $final_cells $name]} {
            incr synth_removed
        }
    }
}
puts $report "Standard cells besides fill and decap: [thousands $synth_logic] from synthesis ([thousands $synth_area] um2),\
              [thousands $synth_removed] of them taken out, [thousands $cells_total] added, [thousands $final_logic]\
              in the final stage ([thousands $final_area] um2)."
puts $report ""
if {$synth_logic - $synth_removed + $cells_total != $final_logic} {
    set balance_error "the counts do not add up"
}

# Hold buffers by class and mode
set modes {func func+bist bist scan "all modes" undecided "no path"}
set rows {}
set classes [list "register to register" "scan shift, Q to SI" "SRAM inputs" "tester inputs" "pixel inputs" \
                 "other inputs" outputs]
foreach class [lsort -unique [concat $classes [lmap key [dict keys $hold_rows] {lindex $key 0}]]] {
    set row [list $class]
    set class_count 0
    set class_area 0.0
    foreach mode $modes {
        if {[dict exists $hold_rows [list $class $mode]]} {
            lassign [dict get $hold_rows [list $class $mode]] count area
            lappend row [thousands $count]
            incr class_count $count
            set class_area [expr {$class_area + $area}]
        } else {
            lappend row ""
        }
    }
    if {$class_count || $class in $classes} {
        lappend rows [concat $class_count $row [list [thousands $class_count] [thousands $class_area]]]
    }
}
set rows [lmap row [lsort -decreasing -integer -index 0 $rows] {lrange $row 1 end}]
puts $report "Hold buffers by path class and by the mode that binds them:"
puts $report ""
rst_table $report [concat Class $modes {Cells {Area (um2)}}] $rows

# Hold buffers by stage and mode
set rows {}
foreach stage $stages {
    set row [list [stage_label $stage]]
    set stage_count 0
    foreach mode $modes {
        if {[dict exists $hold_by_stage [list $stage $mode]]} {
            set count [lindex [dict get $hold_by_stage [list $stage $mode]] 0]
            lappend row [thousands $count]
            incr stage_count $count
        } else {
            lappend row ""
        }
    }
    if {$stage_count} {
        lappend rows [concat $row [thousands $stage_count]]
    }
}
puts $report "Hold buffers by the stage that added them:"
puts $report ""
rst_table $report [concat Stage $modes Cells] $rows

# Repair buffers by what they drive
set rows {}
foreach key [lsort [dict keys $repair_drives]] {
    lassign $key group drives
    lappend rows [list $group [dict get $drive_names $drives] [thousands [dict get $repair_drives $key]]]
}
puts $report "Design and setup repair buffers of the final stage by the first kind of pin that their chain reaches:"
puts $report ""
rst_table $report {Repair Drives Cells} $rows

# Stages
set rows {}
foreach row $stage_rows {
    lassign $row stage added removed_synth removed_added resized
    set delta 0.0
    if {[info exists resize_pairs($stage)]} {
        foreach {old new} $resize_pairs($stage) {
            set delta [expr {$delta + [master_area $new] - [master_area $old]}]
        }
    }
    lappend rows [list [stage_label $stage] [thousands $added] [thousands $removed_synth] [thousands $removed_added] \
                      [thousands $resized] [thousands $delta]]
}
puts $report "Cells added, taken out and changed in master by each stage, fill and decap included:"
puts $report ""
rst_table $report {Stage Added {Synthesis cells out} {Added cells out} {Master changed} {Change (um2)}} $rows

# Added cells taken out again
set rows {}
set keys [lmap key [dict keys $removed_rows] {
    concat $key [lsearch $order [lindex $key 0]] [lsearch $stages [lindex $key 2]] [lsearch $stages [lindex $key 3]]
}]
foreach key [lsort -integer -index 4 [lsort -integer -index 6 [lsort -integer -index 5 [lsort -index 1 $keys]]]] {
    lassign $key group kind stage removed_at
    lassign [dict get $removed_rows [lrange $key 0 3]] count area
    lappend rows [list $group $kind [stage_label $stage] [stage_label $removed_at] [thousands $count] [thousands $area]]
}
puts $report "Added cells that a later stage took out, by the kind and stage that added them, fill and decap included:"
puts $report ""
rst_table $report {Group Kind Added {Taken out} Cells {Area (um2)}} $rows

# ------------------------------------------------------------------------------
# Causes of the two largest hold classes
# ------------------------------------------------------------------------------
# A sample of each class, spread over its buffers by name, and the hold path
# through each buffer in the mode that binds it, at both corners. The slack
# splits into the data path less the clock skew at nominal delay, the spread
# that the early and late derates add to the two clock arrivals, the common
# path credit, the hold time and the uncertainty.
proc clock_pin_of {pin} {
    foreach candidate [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $candidate is_register_clock]} {
            return $candidate
        }
    }
    return ""
}

proc hold_cell_delay {end} {
    set total 0.0
    set previous ""
    foreach point [get_property $end points] {
        set cell [file dirname [get_full_name [$point pin]]]
        if {$previous ne "" && [lindex $previous 0] eq $cell && [dict exists $::hold_detail $cell]} {
            set total [expr {$total + ([$point arrival] - [lindex $previous 1]) * 1e9}]
        }
        set previous [list $cell [$point arrival]]
    }
    return $total
}

# Figures of one hold path, in ns; an empty list for a path from a port.
proc path_figures {end scene} {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
        return {}
    }
    set launch_pin [clock_pin_of $start]
    set capture_pin [[$end target_clk_path] pin]
    set source [get_name [$end source_clk]]
    set target [get_name [$end target_clk]]
    set launch_early [scene_clock_arrival $launch_pin $scene min $source]
    set launch_mid   [scene_clock_arrival $launch_pin $scene mid $source]
    set capture_late [scene_clock_arrival $capture_pin $scene max $target]
    set capture_mid  [scene_clock_arrival $capture_pin $scene mid $target]
    set cells [hold_cell_delay $end]
    set data [expr {[$end data_arrival_time] * 1e9 - $launch_early - $cells}]
    return [dict create launch $launch_mid capture $capture_mid skew [expr {$capture_mid - $launch_mid}] \
                derate [expr {($capture_late - $capture_mid) + ($launch_mid - $launch_early)}] \
                crpr [expr {[$end check_crpr] * 1e9}] hold [expr {[$end margin] * 1e9}] data $data \
                cells $cells slack [expr {[$end slack] * 1e9}]]
}

set fields {launch capture skew derate crpr hold data cells slack}
set classes {}
dict for {key value} $hold_rows {
    lappend classes [list $key [lindex $value 0]]
}
set classes [lrange [lsort -integer -decreasing -index 1 $classes] 0 1]
set samples [open $report_dir/hold_samples.rpt w]
set summary {}
foreach entry $classes {
    lassign [lindex $entry 0] class mode
    set members {}
    dict for {name detail} $hold_detail {
        if {[lindex $detail 0] eq $class && [lindex $detail 1] eq $mode} {
            lappend members $name
        }
    }
    set members [lsort -dictionary $members]
    set step [expr {max(1.0, [llength $members] / 20.0)}]
    set picked {}
    for {set index 0} {$index < 20 && int($index * $step) < [llength $members]} {incr index} {
        lappend picked [lindex $members [expr {int($index * $step)}]]
    }
    puts $samples "$class, mode $mode: [llength $members] buffers, [llength $picked] sampled"
    puts $samples [format "%-12s %-10s %7s %7s %7s %7s %7s %7s %7s %7s %7s  %s" buffer scene {*}$fields path]
    set sums [dict create]
    foreach name $picked {
        set inst [$block findInst $name]
        set pin [get_pins "$name/[[[output_of $inst] getMTerm] getName]"]
        foreach scene [dict get $mode_scenes [lindex [dict get $hold_detail $name] 4]] corner {slow fast} {
            set ends [find_timing_paths -through $pin -path_delay min -scenes $scene]
            if {![llength $ends]} {
                continue
            }
            set end [lindex $ends 0]
            set figures [path_figures $end $scene]
            set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
            if {![dict size $figures]} {
                puts $samples [format "%-12s %-10s from a port  %s" $name $scene $path]
                continue
            }
            puts $samples [format "%-12s %-10s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $name $scene \
                               {*}[lmap field $fields {dict get $figures $field}] $path]
            dict lappend sums $corner $figures
        }
    }
    puts $samples ""
    foreach corner {slow fast} {
        set row [list "$class, $mode" $corner]
        set paths [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : {}}]
        lappend row [llength $paths]
        foreach field $fields {
            if {[llength $paths]} {
                set total 0.0
                foreach figures $paths {
                    set total [expr {$total + [dict get $figures $field]}]
                }
                lappend row [format %.3f [expr {$total / [llength $paths]}]]
            } else {
                lappend row n/a
            }
        }
        lappend summary $row
    }
}
close $samples
puts $report "Means over samples of the two largest hold classes, of the hold path through each buffer in the mode\
              that binds it (ns). Launch and capture are the clock arrivals at nominal delay, derate the spread\
              that the early and late derates add to them, CRPR the common path credit, data the path from the\
              launching clock pin without the flow's hold buffers, and hold cells their delay:"
puts $report ""
rst_table $report {Class Corner Paths Launch Capture Skew Derate CRPR {Hold time} Data {Hold cells} Slack} $summary
close $report

puts "added_cells: [thousands $cells_total] cells added, [llength $hold_cells] hold buffers, [elapsed]"
if {[info exists balance_error]} {
    error "added_cells: $balance_error"
}
