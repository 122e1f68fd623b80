# ==============================================================================
# metal_eco.tcl : logic change on spare cells, metal only
# ==============================================================================

source flow/common.tcl
source flow/spare_map.tcl

set eco $::env(ECO_NAME)
read_db $::env(ECO_START)
read_libraries
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $::env(THREADS)
set start [clock seconds]

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# The edits name cells as the netlist does; the database escapes brackets.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "$::eco: no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "$::eco: no net $name"
    }
    return $net
}

proc create_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "$::eco: net $name exists"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

# Spare cells and their tie nets are dont_touch: the mark is lifted for the
# edit and put back after it.
proc connect {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [find_net $net_name]
    set previous [$iterm getNet]
    set marked [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$previous ne "NULL"} {
        lappend marked $previous [$previous isDoNotTouch]
    }
    foreach {object mark} $marked {
        $object setDoNotTouch 0
    }
    if {$previous ne "NULL"} {
        dict set ::touched [$previous getName] $previous
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    foreach {object mark} $marked {
        $object setDoNotTouch $mark
    }
}

global_route -start_incremental
set touched {}
source $::env(ECO_EDITS)

# Every net whose pins changed loses its wires and is routed again
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
puts "$eco: [dict size $touched] nets with changed pins, $rerouted to route again"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The router may shift a neighbour's wire to make way. Every net that the
# change leaves alone is named among the first nets, which give way last, so
# that only the touched nets get new wires. Antennas are cured by metal alone:
# a diode would be a new cell.
set held {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        lappend held [$net getName]
    }
}
detailed_route \
    -output_drc      $report_dir/${eco}_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -bridge_antennas \
    -first_nets      $held \
    -verbose         1
puts "$eco: [llength $held] nets held while routing"
check_placement -verbose
set antennas [check_antennas -report_file $report_dir/${eco}_antenna.rpt]
drt::check_drc -output_file $report_dir/${eco}_drc_final.rpt
set drc 0
if {[file exists $report_dir/${eco}_drc_final.rpt]} {
    set channel [open $report_dir/${eco}_drc_final.rpt]
    set drc [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "$eco: $drc routing violations, $antennas antenna violations"

# ------------------------------------------------------------------------------
# Cells unchanged
# ------------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts "$eco: cell $name added"
        incr moved
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "$eco: cell $name changed"
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "$eco: cells were added, removed, moved or resized"
}

# Touched nets and their routed length
set channel [open $report_dir/${eco}_nets.rpt w]
puts $channel [format "%-44s %8s" net length_um]
dict for {name net} $touched {
    set length 0.0
    if {[$net getWire] ne "NULL"} {
        set length [microns [[$net getWire] getLength]]
    }
    puts $channel [format "%-44s %8.1f" [string map {\\ ""} $name] $length]
}
close $channel

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(STAGE_DIR)/11_$eco.spef
save_stage 11_$eco
write_verilog -remove_cells [concat $::env(BONDPAD_CELL) sg13g2_Corner $::env(IO_FILLERS) \
                                 $::env(FILL_CELLS) $::env(DECAP_CELLS) $::env(ANTENNA_DIODE)] \
    $::env(STAGE_DIR)/11_$eco.v
lassign [write_spare_map $report_dir/spares.csv] groups count centres
puts "$eco: $groups spare groups, $count cells"
puts "$eco: total [expr {[clock seconds] - $start}] s"
