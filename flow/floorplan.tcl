# ==============================================================================
# floorplan.tcl : die, core, rows, pad ring and keep-out
# ==============================================================================

source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Outline fixed at RTL freeze
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
# Flip-flops count at the area of their scan twins, which replace them later.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists ::scan_twin([$master getName])]} {
        set master [$db findMaster $::scan_twin([$master getName])]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -glob [$master getType] {
        BLOCK*  { set macro_area [expr {$macro_area + $area}] }
        CORE*   { set cell_area  [expr {$cell_area + $area}] }
    }
}

foreach lib [$db getLibs] {
    if {[set found [$lib findSite $::env(SITE)]] ne "NULL"} {
        set site $found
    }
}
set site_w  [microns [$site getWidth]]
set row_h   [microns [$site getHeight]]
set keepout $::env(KEEPOUT_SIZE)
set die_w   $::env(DIE_SIZE)
set die_h   $::env(DIE_SIZE)
set core_w  [expr {round($::env(CORE_SIZE) / $site_w) * $site_w}]
set core_h  [expr {round($::env(CORE_SIZE) / $row_h) * $row_h}]
set core_x  [expr {round(($die_w - $core_w) / 2 / $site_w) * $site_w}]
set core_y  [expr {round(($die_h - $core_h) / 2 / $row_h) * $row_h}]

# ------------------------------------------------------------------------------
# Die margin: seal ring, bond pad, IO cell and core ring
# ------------------------------------------------------------------------------
set io_master   [$db findMaster sg13g2_IOPadIn]
set bond_master [$db findMaster $::env(BONDPAD_CELL)]
set io_h        [microns [$io_master getHeight]]
set bond_h      [microns [$bond_master getHeight]]
set ring_space  [expr {$::env(RING_PAD_GAP) + 2 * $::env(RING_WIDTH) + $::env(RING_SPACING) \
                       + $::env(RING_CORE_OFFSET)}]
set margin      [expr {$::env(SEAL_MARGIN) + $bond_h + $::env(BONDPAD_GAP) + $io_h + $ring_space}]
set least_margin [expr {min($core_x, $core_y, $die_w - $core_x - $core_w, $die_h - $core_y - $core_h)}]
if {$least_margin < $margin} {
    error "floorplan: margin [format %.2f $least_margin] um is below the [format %.1f $margin] um needed"
}

set spare_area [expr {$cell_area * $::env(SPARE_SHARE)}]
set decap_area [expr {$cell_area * $::env(DECAP_SHARE)}]
set free_area  [expr {$core_w * $core_h - $keepout * $keepout}]
puts "floorplan: standard cells        [format %10.0f $cell_area] um2"
puts "floorplan: spare groups ([expr {$::env(SPARE_SHARE) * 100}]%)     [format %10.0f $spare_area] um2"
puts "floorplan: macros                [format %10.0f $macro_area] um2"
puts "floorplan: keep-out              [format %10.0f [expr {$keepout * $keepout}]] um2"
puts "floorplan: core [format %.2f $core_w] x [format %.2f $core_h] um at\
      ([format %.2f $core_x], [format %.2f $core_y]), die $die_w x $die_h um"
puts "floorplan: margin = seal $::env(SEAL_MARGIN) + bond pad $bond_h + gap $::env(BONDPAD_GAP)\
      + IO cell $io_h + ring ([format %.1f $ring_space]: gap $::env(RING_PAD_GAP), 2 x $::env(RING_WIDTH),\
      spacing $::env(RING_SPACING), offset $::env(RING_CORE_OFFSET)) = [format %.1f $margin] um,\
      least [format %.2f $least_margin] um"
puts "floorplan: synthesized cells and macros fill [format %.1f [expr {100 * ($cell_area + $macro_area) / $free_area}]]%\
      of the core less the keep-out, [format %.1f [expr {100 * ($cell_area + $spare_area + $decap_area \
      + $macro_area) / $free_area}]]% with spares and decap"

initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]

# ------------------------------------------------------------------------------
# Tracks and routing layers
# ------------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# ------------------------------------------------------------------------------
# Keep-out at the north-east corner of the core
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set ko_x1 [expr {[$core xMax] - [dbu $keepout]}]
set ko_y1 [expr {[$core yMax] - [dbu $keepout]}]
set ko_x2 [$core xMax]
set ko_y2 [$core yMax]
odb::dbBlockage_create $block $ko_x1 $ko_y1 $ko_x2 $ko_y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $ko_x1 $ko_y1 $ko_x2 $ko_y2
}
puts "floorplan: keep-out [format %.2f [microns $ko_x1]] [format %.2f [microns $ko_y1]]\
      [format %.2f [microns $ko_x2]] [format %.2f [microns $ko_y2]]"

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------
# Edge order, west and east from bottom to top, north and south from left to right.
# A port name stands for its signal pad, VDD VSS IOVDD IOVSS for the next supply pad.
# Each group of pads is spread evenly up to its end on the edge, the corner for the last.
set pad_groups(IO_WEST) [list [list end {
    pix_fval pix_lval pix_data[0] pix_data[1] pix_data[2] VDD IOVDD pix_data[3] pix_data[4]
    pix_clk pix_data[5] pix_data[6] IOVSS VSS pix_data[7] pix_data[8] pix_data[9]
}]]
set pad_groups(IO_EAST) [list [list end {
    dsc_ready VDD dsc_data[0] dsc_data[1] dsc_data[2] VSS IOVDD dsc_data[3] dsc_data[4]
    dsc_clk dsc_valid dsc_data[5] IOVSS VDD dsc_data[6] dsc_data[7] VSS
}]]
# The upper descriptor bits lie on the east half, west of the keep-out.
set pad_groups(IO_NORTH) [list \
    [list [expr {$die_w / 2}] {VDD IOVSS IOVDD VSS}] \
    [list [microns $ko_x1] {
        dsc_data[8] dsc_data[9] dsc_data[10] dsc_data[11] dsc_data[12] dsc_data[13]
        dsc_data[14] dsc_data[15]
    }] \
    [list end {VDD IOVDD IOVSS VSS}]]
set pad_groups(IO_SOUTH) [list [list end {
    IOVSS test_mode scan_en scan_clk VDD IOVDD clk rst_n irq IOVSS VSS spi_sclk spi_csn
    spi_mosi spi_miso IOVDD
}]]

array set supply_kind {
    sg13g2_IOPadVdd   VDD
    sg13g2_IOPadVss   VSS
    sg13g2_IOPadIOVdd IOVDD
    sg13g2_IOPadIOVss IOVSS
}

set pad_names {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                  [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    lappend pad_names [$inst getName]
    if {[info exists supply_kind($master)]} {
        lappend supply_pads($supply_kind($master)) [$inst getName]
        continue
    }
    set net [[$inst findITerm pad] getNet]
    foreach bterm [$net getBTerms] {
        set signal_pad([$bterm getName]) [$inst getName]
    }
}
set pad_names [lsort -dictionary $pad_names]

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set io_offset [expr {$::env(SEAL_MARGIN) + $bond_h + $::env(BONDPAD_GAP)}]
set corner_w  [microns [[$db findMaster sg13g2_Corner] getWidth]]
set pad_w     [microns [$io_master getWidth]]
make_fake_io_site -name IOLibSite -width 1 -height $io_h
make_fake_io_site -name IOLibCSite -width $corner_w -height $io_h
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $io_offset

set placed 0
set least_gap 1e9
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
    set length [expr {($row in {IO_WEST IO_EAST} ? $die_h : $die_w)}]
    set start [expr {$io_offset + $corner_w}]
    foreach group $pad_groups($row) {
        lassign $group end entries
        if {$end eq "end"} {
            set end [expr {$length - $io_offset - $corner_w}]
        }
        set pitch [expr {($end - $start) / [llength $entries]}]
        set least_gap [expr {min($least_gap, $pitch - $pad_w)}]
        set index 0
        foreach entry $entries {
            if {[info exists supply_pads($entry)]} {
                set name [lindex $supply_pads($entry) 0]
                set supply_pads($entry) [lrange $supply_pads($entry) 1 end]
            } elseif {[info exists signal_pad($entry)]} {
                set name $signal_pad($entry)
            } else {
                error "floorplan: no pad for $entry on $row"
            }
            set location [expr {round($start + ($index + 0.5) * $pitch - $pad_w / 2)}]
            place_pad -row $row -location $location $name
            incr index
            incr placed
        }
        set start $end
    }
}
if {$placed != [llength $pad_names]} {
    error "floorplan: $placed of [llength $pad_names] pads placed"
}
puts "floorplan: $placed pads, least gap between pads [format %.1f $least_gap] um"

place_corners sg13g2_Corner
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
    place_io_fill -row $row {*}$::env(IO_FILLERS)
}
connect_by_abutment
place_bondpad -bond $::env(BONDPAD_CELL) -offset [list [expr {($pad_w - $bond_h) / 2}] [expr {-$bond_h}]] \
    $pad_names

# The bond pads stand off the pad cells, so that their metal exit can reach the
# kit's recommended 7 um without meeting the pad cell's IOVSS metal. Each is
# placed against its pad cell first, which joins it to the pad's net and puts
# the port's pin on it, and then moved out with that pin.
set gap   [dbu $::env(BONDPAD_GAP)]
set moves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BONDPAD_CELL)} {
        continue
    }
    set pad_cell [$block findInst [regsub {^IO_BOND_} [$inst getName] {}]]
    if {$pad_cell eq "NULL"} {
        error "floorplan: no pad cell for [$inst getName]"
    }
    set bond [$inst getBBox]
    set cell [$pad_cell getBBox]
    set dx [expr {([$bond xMin] + [$bond xMax] - [$cell xMin] - [$cell xMax]) / 2}]
    set dy [expr {([$bond yMin] + [$bond yMax] - [$cell yMin] - [$cell yMax]) / 2}]
    if {abs($dx) > abs($dy)} {
        set move [list [expr {$dx > 0 ? $gap : -$gap}] 0]
    } else {
        set move [list 0 [expr {$dy > 0 ? $gap : -$gap}]]
    }
    lappend moves [list [$bond xMin] [$bond yMin] [$bond xMax] [$bond yMax] {*}$move]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [lindex $move 0]}] [expr {$y + [lindex $move 1]}]
    $inst setPlacementStatus FIRM

    # Exit strap from the bond pad across the gap and over the pad cell's
    # 3 um pin strip, which gives 8 um of metal past the opening and keeps
    # 5.5 um from the cell's IOVSS TopMetal2. The layout holds it on Metal5,
    # where the two pins meet, and the GDS merge adds the bond pad's other
    # layers: stacked plates of one net in the layout would be extracted as
    # 1.7 pF on the pad's net. The pad net turns special, so that the router
    # leaves it to this shape.
    set bond [$inst getBBox]
    set reach [expr {$gap + [dbu 3.0]}]
    lassign $move mx my
    if {$mx > 0} {
        set strap [list [expr {[$bond xMin] - $reach}] [$bond yMin] [$bond xMin] [$bond yMax]]
    } elseif {$mx < 0} {
        set strap [list [$bond xMax] [$bond yMin] [expr {[$bond xMax] + $reach}] [$bond yMax]]
    } elseif {$my > 0} {
        set strap [list [$bond xMin] [expr {[$bond yMin] - $reach}] [$bond xMax] [$bond yMin]]
    } else {
        set strap [list [$bond xMin] [$bond yMax] [$bond xMax] [expr {[$bond yMax] + $reach}]]
    }
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL"} {
        error "floorplan: [$inst getName] is on no net"
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer Metal5] {*}$strap STRIPE
}
set moved_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [lindex $boxes 0] layer x1 y1 x2 y2
        set move ""
        foreach entry $moves {
            lassign $entry bx1 by1 bx2 by2 mx my
            if {$x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2} {
                set move [list $mx $my]
            }
        }
        if {$move eq ""} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            odb::dbBox_create $bpin $layer [expr {$x1 + [lindex $move 0]}] [expr {$y1 + [lindex $move 1]}] \
                [expr {$x2 + [lindex $move 0]}] [expr {$y2 + [lindex $move 1]}]
        }
        $bpin setPlacementStatus $status
        incr moved_pins
    }
}
puts "floorplan: [llength $moves] bond pads and $moved_pins port pins moved $::env(BONDPAD_GAP) um out"
remove_io_rows
global_connect

save_stage 1_floorplan
