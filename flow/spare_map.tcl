# ==============================================================================
# spare_map.tcl : spare groups, their map and their reach
# ==============================================================================

# Spare cells are named spare_GROUP_ROLE.
proc spare_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
            dict lappend groups $group [list $role $inst]
        }
    }
    return $groups
}

# Farthest point of the logic area from the centre of any spare group, sampled
# every few microns and at the end of every piece of every third row, with the
# nearest centre of each sample found exactly. Every figure that the flow
# reports or hands off is this measure.
#
# The spares stage places its groups by the measure that placed the released
# levels' groups, which keeps their databases; placing set to 1 takes it. It
# takes every third row piece in database order when SPARE_SAMPLE_BY is piece,
# which never reaches the east pieces of rows cut into three, and its search
# for the nearest centre stops one ring of buckets early, so it can give a
# distance that is too long and add a group that the reach does not need, but
# never one that is too short.
proc spare_reach {centres step {narrowest 0.0} {placing 0}} {
    if {$placing} {
        set sample_by $::env(SPARE_SAMPLE_BY)
        set stop 0
    } else {
        set sample_by row
        set stop 1
    }
    set bucket 100.0
    foreach centre $centres {
        lassign $centre x y
        dict lappend buckets "[expr {int($x / $bucket)}] [expr {int($y / $bucket)}]" $centre
    }
    set block [ord::get_db_block]
    set bottom [microns [[$block getCoreArea] yMin]]
    set first  [[lindex [$block getRows] 0] getBBox]
    set height [expr {[microns [$first yMax]] - [microns [$first yMin]]}]
    set worst 0.0
    set where {}
    set index 0
    foreach row [logic_rows $narrowest] {
        lassign $row x1 y1 x2 y2
        if {$sample_by eq "piece"} {
            set index [expr {$index + 1}]
        } else {
            set index [expr {int(round(($y1 - $bottom) / $height)) + 1}]
        }
        if {$index % 3} {
            continue
        }
        set y [expr {($y1 + $y2) / 2}]
        set samples {}
        for {set x $x1} {$x <= $x2} {set x [expr {$x + $step}]} {
            lappend samples $x
        }
        if {$sample_by ne "piece" && [lindex $samples end] < $x2} {
            lappend samples $x2
        }
        foreach x $samples {
            set bx [expr {int($x / $bucket)}]
            set by [expr {int($y / $bucket)}]
            # A bucket of ring r lies more than r - 1 buckets from any point
            # of the sample's own bucket, so the exact search ends once the
            # nearest centre found is no farther than that.
            set near 1e9
            for {set ring 0} {$ring < 30 && $near > ($ring - $stop) * $bucket} {incr ring} {
                for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
                    for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $buckets "$i $j"]} {
                            continue
                        }
                        foreach centre [dict get $buckets "$i $j"] {
                            lassign $centre cx cy
                            set near [expr {min($near, hypot($x - $cx, $y - $cy))}]
                        }
                    }
                }
            }
            if {$near > $worst} {
                set worst $near
                set where [list $x $y]
            }
        }
    }
    return [list $worst $where]
}

# A group stands in one row: two ties and one cell of each kind.
proc spare_group_width {} {
    set db [ord::get_db]
    set width [expr {2 * [microns [[$db findMaster $::env(SPARE_TIE_CELL)] getWidth]]}]
    foreach cell $::env(SPARE_CELLS) {
        set width [expr {$width + [microns [[$db findMaster $cell] getWidth]]}]
    }
    return $width
}

proc group_centre {members} {
    set xs {}
    set ys {}
    foreach member $members {
        set box [[lindex $member 1] getBBox]
        lappend xs [microns [$box xMin]] [microns [$box xMax]]
        lappend ys [microns [$box yMin]] [microns [$box yMax]]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

proc write_spare_map {file} {
    set channel [open $file w]
    puts $channel "group,cell,instance,x,y"
    set centres {}
    set count 0
    dict for {group members} [spare_groups] {
        foreach member [lsort -index 0 $members] {
            lassign $member role inst
            lassign [$inst getLocation] x y
            puts $channel [format "%s,%s,%s,%.2f,%.2f" $group [[$inst getMaster] getName] [$inst getName] \
                               [microns $x] [microns $y]]
            incr count
        }
        lappend centres [group_centre $members]
    }
    close $channel
    return [list [dict size [spare_groups]] $count $centres]
}
