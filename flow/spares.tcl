# ============================================================================
# spares.tcl
# Spare-gate clusters on a grid over the core
# ============================================================================

# Sourced after the first global placement and before the scan stitch, so
# that each cluster's scan flop joins a chain. The grid pitch keeps the
# half-diagonal of a grid cell at spare_grid_share of the reach.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

lassign $tie_low_cell tie_low_name tie_low_pin
lassign $tie_high_cell tie_high_name tie_high_pin
set flop_master [spare_master $spare_flop]
set gate_masters {}
foreach name $spare_gates {
    lappend gate_masters [spare_master $name]
}
set tie_low_master [spare_master $tie_low_name]
set tie_high_master [spare_master $tie_high_name]

# Every input of the gates, and the flop's data pin, goes to a tie-low cell.
# Each tie cell takes at most the library's fanout limit.
set tied_inputs 1
foreach master $gate_masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr tied_inputs
        }
    }
}
set tie_low_count [expr {($tied_inputs + $cell_max_fanout - 1) / $cell_max_fanout}]

set cluster_width 0
foreach master [concat [list $flop_master $tie_high_master] $gate_masters] {
    incr cluster_width [$master getWidth]
}
incr cluster_width [expr {$tie_low_count * [$tie_low_master getWidth]}]

# A level whose clock passes a test clock mux names the mux output, so that
# the spare flops share the registers' tree and scan segment.
if {[info exists spare_clock_pin]} {
    set clock_net [[$block findITerm $spare_clock_pin] getNet]
} else {
    set clock_net [[$block findBTerm $clock_port] getNet]
}
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    error "spares: $clock_port or $scan_enable_port has no net"
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set cell_span [expr {sqrt(2.0) * $spare_grid_share * $spare_reach}]
set columns [expr {int(ceil($core_width / $cell_span))}]
set rows [expr {int(ceil($core_height / $cell_span))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]

set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
}

# Nearest row stretch with room for a whole cluster beside the ones placed
proc spare_spot {x y} {
    global row_boxes cluster_width taken
    set best {}
    foreach row $row_boxes {
        lassign $row rx0 ry0 rx1 ry1 orient site origin
        if {$rx1 - $rx0 < $cluster_width} {
            continue
        }
        set left [expr {$x - $cluster_width / 2}]
        set left [expr {max($rx0, min($left, $rx1 - $cluster_width))}]
        set left [expr {$origin + (($left - $origin) / $site) * $site}]
        if {$left < $rx0} {
            incr left $site
        }
        if {$left + $cluster_width > $rx1} {
            continue
        }
        set clash 0
        foreach spot $taken {
            lassign $spot tx ty
            if {$ty == $ry0 && $left < $tx + $cluster_width && $tx < $left + $cluster_width} {
                set clash 1
            }
        }
        if {$clash} {
            continue
        }
        set distance [expr {abs($left + $cluster_width / 2 - $x) + abs(($ry0 + $ry1) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $left $ry0 $orient]
        }
    }
    return $best
}

# A node over a macro moves to the nearest free row. It is dropped where that
# brings it within half a pitch of a cluster already placed.
set taken {}
set clusters {}
set merge_distance [expr {0.5 * min($pitch_x, $pitch_y) * $dbu}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round(([$core xMin] + ($column + 0.5) * $pitch_x * $dbu))}]
        set y [expr {round(([$core yMin] + ($row + 0.5) * $pitch_y * $dbu))}]
        set spot [spare_spot $x $y]
        if {$spot eq ""} {
            error "spares: no row has room for a cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
        }
        lassign $spot distance left bottom orient
        set centre_x [expr {$left + $cluster_width / 2}]
        set near 0
        foreach cluster $clusters {
            lassign $cluster name cx cy
            if {hypot($cx - $centre_x, $cy - $bottom) < $merge_distance} {
                set near 1
            }
        }
        if {$near} {
            continue
        }
        lappend taken [list $left $bottom]
        lappend clusters [list "${row}_$column" $centre_x $bottom $left $orient]
    }
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------

proc spare_cell {master name x y orient} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

proc spare_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# The next tie-low net with a free load
proc next_zero {} {
    global cell_max_fanout tied low_nets
    set net [lindex $low_nets [expr {$tied / $cell_max_fanout}]]
    incr tied
    return $net
}

set flops 0
set gates 0
foreach cluster $clusters {
    lassign $cluster id centre_x bottom left orient
    set stem "spare_$id"
    set x $left
    set keep {}

    set flop [spare_cell $flop_master "${stem}_flop" $x $bottom $orient]
    incr x [$flop_master getWidth]
    set tie_high [spare_cell $tie_high_master "${stem}_tiehi" $x $bottom $orient]
    incr x [$tie_high_master getWidth]
    set high_net [spare_net "${stem}_one"]
    [$tie_high findITerm $tie_high_pin] connect $high_net

    set low_nets {}
    for {set k 0} {$k < $tie_low_count} {incr k} {
        set tie_low [spare_cell $tie_low_master "${stem}_tielo_$k" $x $bottom $orient]
        incr x [$tie_low_master getWidth]
        set net [spare_net "${stem}_zero_$k"]
        [$tie_low findITerm $tie_low_pin] connect $net
        lappend low_nets $net
        lappend keep $tie_low $net
    }
    lappend keep $tie_high $high_net

    set tied 0

    [$flop findITerm D] connect [next_zero]
    [$flop findITerm RESET_B] connect $high_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $scan_enable_net
    incr flops

    foreach master $gate_masters {
        set gate [spare_cell $master "${stem}_[regsub {^sg13g2_} [$master getName] {}]" $x $bottom $orient]
        incr x [$master getWidth]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$gate findITerm [$mterm getName]] connect [next_zero]
            }
        }
        lappend keep $gate
        incr gates
    }

    # Gates, ties and their nets stay as they are. The flop is left free,
    # since the tree builder must reconnect its clock pin (ODB-0370).
    foreach object $keep {
        $object setDoNotTouch 1
    }
}

global_connect
puts [format "Spares: %d clusters on a %d x %d grid (%.1f x %.1f um), %d flops, %d gates" \
    [llength $clusters] $columns $rows $pitch_x $pitch_y $flops $gates]
