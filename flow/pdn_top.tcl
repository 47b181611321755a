# ============================================================================
# pdn_top.tcl
# Power grid of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strip_strap_width \
    -pitch $strip_strap_pitch -offset $strip_strap_offset -extend_to_core_ring

# TopMetal2 runs only in the strips. Offsets are strap centres. The set nearest each slice edge lies
# over the slice's TopMetal1 straps and joins them.
set pair [expr {2 * $joint_width + $joint_spacing}]
set joint_south [expr {$block_y0 - $core_y0 + $joint_inset + $joint_width / 2}]
set joint_north [expr {$block_y1 - $core_y0 - $joint_inset - $pair + $joint_width / 2}]
set count_south [expr {int(floor($joint_south / $joint_pitch)) + 1}]
set count_north [expr {int(floor(($core_height - $pair - $joint_north) / $joint_pitch)) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $joint_width -spacing $joint_spacing \
    -pitch $joint_pitch -offset [expr {$joint_south - ($count_south - 1) * $joint_pitch}] \
    -number_of_straps $count_south -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $joint_width -spacing $joint_spacing \
    -pitch $joint_pitch -offset $joint_north -number_of_straps $count_north -extend_to_core_ring

# TopMetal2 also crosses the slices, one pair in each corridor that their
# view leaves free between its obstructions, so that every slice strap is
# fed along its length and not only at its ends.
set block_master [[ord::get_db] findMaster [lindex $hard_blocks 0]]
set block_dbu [[ord::get_db_tech] getLefUnits]
set blocked {}
foreach obstruction [$block_master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "TopMetal2"} {
        lappend blocked [list [expr {double([$obstruction yMin]) / $block_dbu}] \
            [expr {double([$obstruction yMax]) / $block_dbu}]]
    }
}
set blocked [lsort -real -index 0 $blocked]
set corridors 0
foreach below [lrange $blocked 0 end-1] above [lrange $blocked 1 end] {
    set centre [expr {$block_y0 + ([lindex $below 1] + [lindex $above 0]) / 2.0}]
    if {[lindex $above 0] - [lindex $below 1] < 2 * $corridor_width + $joint_spacing} {
        error "a TopMetal2 corridor of [lindex $hard_blocks 0] is narrower than a strap pair"
    }
    add_pdn_stripe -grid core -layer TopMetal2 -width $corridor_width -spacing $joint_spacing \
        -pitch $joint_pitch -offset [expr {$centre - $core_y0 - ($corridor_width + $joint_spacing) / 2.0}] \
        -number_of_straps 1 -extend_to_core_ring
    incr corridors
}
puts "Power grid: $corridors TopMetal2 pairs across the slices"

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Slice joints
# ----------------------------------------------------------------------------

define_pdn_grid -name slices -macro -cells $hard_blocks -grid_over_boundary -halo 0.01
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen
set tech [$db getTech]

# ----------------------------------------------------------------------------
# Channel straps
# ----------------------------------------------------------------------------

# The strip straps' pitch does not divide the slices' spacing, so a channel
# between two slices held a strap of one rail, or none. Each such channel
# now gets one TopMetal1 strap of each rail from ring to ring, which joins
# every TopMetal2 strap of its net that it crosses. The straps that fell
# into the channel go, with their vias.
set strap_layer [$tech findLayer TopMetal1]
set cross_layer [$tech findLayer TopMetal2]
set channel_width [expr {round($channel_strap_width * $dbu)}]
set channel_gap [expr {round($channel_strap_spacing * $dbu)}]
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slice_boxes [list [$box xMin] [$box xMax]]
    }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]

# Via between a TopMetal1 strap of this width and a TopMetal2 box of that height
proc crossing_via {width height} {
    global block strap_layer cross_layer
    foreach via [$block getVias] {
        set box [$via getBBox]
        if {[$via getBottomLayer] eq $strap_layer && [$via getTopLayer] eq $cross_layer &&
            [$box dx] == $width && [$box dy] == $height} {
            return $via
        }
    }
    error "no TopMetal1 to TopMetal2 via of [expr {$width / 1000.0}] by [expr {$height / 1000.0}] um"
}

set channels 0
foreach west [lrange $slice_boxes 0 end-1] east [lrange $slice_boxes 1 end] {
    set x0 [lindex $west 1]
    set x1 [lindex $east 0]
    set doomed {}
    foreach net_name [list $power_net $ground_net] {
        set swires [[$block findNet $net_name] getSWires]
        set straps {}
        foreach swire $swires {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box getWireShapeType] eq "STRIPE" &&
                    [$box xMax] > $x0 && [$box xMin] < $x1} {
                    lappend straps [list [$box xMin] [$box xMax]]
                    lappend doomed $box
                }
            }
        }
        foreach swire $swires {
            foreach box [$swire getWires] {
                # Vias, and the pads that the via stacks leave on the layers
                # between the rails and the straps
                if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
                    continue
                }
                set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                set gone [expr {[$box isVia] && $cx > $x0 && $cx < $x1}]
                foreach strap $straps {
                    if {$cx > [lindex $strap 0] && $cx < [lindex $strap 1]} {
                        set gone 1
                    }
                }
                if {$gone} {
                    lappend doomed $box
                }
            }
        }
    }
    foreach box $doomed {
        odb::dbSBox_destroy $box
    }

    # VDD west of the channel's centre line and VSS east of it, each from
    # its own ring side to the other
    set centre [expr {($x0 + $x1) / 2}]
    foreach net_name [list $power_net $ground_net] sx0 \
        [list [expr {$centre - $channel_gap / 2 - $channel_width}] [expr {$centre + $channel_gap / 2}]] {
        set net [$block findNet $net_name]
        set sx1 [expr {$sx0 + $channel_width}]
        set rings {}
        set crossings {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $cross_layer || [$box getDX] < [$box getDY] ||
                    [$box xMin] > $sx0 || [$box xMax] < $sx1} {
                    continue
                }
                lappend crossings [list [$box yMin] [$box yMax]]
                if {[$box getWireShapeType] eq "RING"} {
                    lappend rings [$box yMin] [$box yMax]
                }
            }
        }
        if {[llength $rings] != 4} {
            error "$net_name: the channel at x [expr {$centre / 1000.0}] crosses [expr {[llength $rings] / 2}] ring sides, 2 expected"
        }
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire $strap_layer $sx0 [tcl::mathfunc::min {*}$rings] $sx1 \
            [tcl::mathfunc::max {*}$rings] STRIPE
        foreach crossing $crossings {
            lassign $crossing cy0 cy1
            set via [crossing_via $channel_width [expr {$cy1 - $cy0}]]
            odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] [expr {($cy0 + $cy1) / 2}] STRIPE
        }
    }
    incr channels
}
puts "Power grid: straps of both rails in $channels channels between slices"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Each rail is fed at pins along the south and north edges, spread evenly
# over the die's width, where a VDD and a VSS tap stand side by side,
# tap_pair_spacing apart. Every tap is a TopMetal2 stub from its ring side
# out to the die
# edge, which the chip's ring wires can reach. The inner rail's stub passes
# through a gap in the outer ring side, whose two ends are joined under the
# gap on TopMetal1.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set half [expr {round($tap_length * $dbu / 2)}]
set gap [expr {$half + round($tap_spacing * $dbu)}]
set overlap [expr {round($ring_width * $dbu)}]

# The ring via that pdngen made for the TopMetal1 and TopMetal2 corners
set ring_via NULL
foreach via [$block getVias] {
    set box [$via getBBox]
    if {[$via getBottomLayer] eq $tm1 && [$via getTopLayer] eq $tm2 &&
        [$box dx] == $overlap && [$box dy] == $overlap} {
        set ring_via $via
    }
}
if {$ring_via eq "NULL"} {
    error "no TopMetal1 to TopMetal2 via of the ring's width"
}

# The box of a net's TopMetal2 ring side along an edge that spans x
proc ring_side {net_name edge x} {
    global block tm2
    set sides {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getTechLayer] ne $tm2 ||
                [$box getDX] < [$box getDY] || [$box xMin] > $x || [$box xMax] < $x} {
                continue
            }
            lappend sides [list [$box yMin] $box]
        }
    }
    set sides [lsort -integer -index 0 $sides]
    if {[llength $sides] != 2} {
        error "$net_name: [llength $sides] TopMetal2 ring sides at x $x, 2 expected"
    }
    return [lindex [expr {$edge eq "south" ? [lindex $sides 0] : [lindex $sides end]}] 1]
}

# Cuts a ring side box open over x0 to x1, taking out the vias there.
proc cut_ring_side {box x0 x1} {
    set swire [$box getSWire]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    foreach via [$swire getWires] {
        if {![$via isVia]} {
            continue
        }
        set cx [expr {([$via xMin] + [$via xMax]) / 2}]
        set cy [expr {([$via yMin] + [$via yMax]) / 2}]
        if {$cx > $x0 && $cx < $x1 && $cy >= $by0 && $cy <= $by1} {
            odb::dbSBox_destroy $via
        }
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $bx0 $by0 $x0 $by1 RING
    odb::dbSBox_create $swire $layer $x1 $by0 $bx1 $by1 RING
}

foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
}

foreach edge {south north} count [list $taps_south $taps_north] {
    for {set i 0} {$i < $count} {incr i} {
        set centre [expr {round([$die xMin] + [$die dx] * ($i + 0.5) / $count)}]
        foreach net_name [list $power_net $ground_net] side {-0.5 0.5} {
            set x [expr {$centre + round($side * $tap_pair_spacing * $dbu)}]
            set other [expr {$net_name eq $power_net ? $ground_net : $power_net}]
            set own [ring_side $net_name $edge $x]
            set outer [ring_side $other $edge $x]
            set inner [expr {$edge eq "south" ? [$own yMin] > [$outer yMin] : [$own yMin] < [$outer yMin]}]
            if {$inner} {
                # The outer side is cut around the stub, and a TopMetal1 bridge
                # under the gap joins its ends through a ring via at each end.
                set by0 [$outer yMin]
                set by1 [$outer yMax]
                set outer_swire [$outer getSWire]
                cut_ring_side $outer [expr {$x - $gap}] [expr {$x + $gap}]
                set bx0 [expr {$x - $gap - $overlap}]
                set bx1 [expr {$x + $gap + $overlap}]
                foreach swire [[$block findNet $net_name] getSWires] {
                    foreach box [$swire getWires] {
                        if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box xMax] > $bx0 &&
                            [$box xMin] < $bx1 && [$box yMax] > $by0 && [$box yMin] < $by1} {
                            error "$net_name TopMetal1 crosses the $other bridge at x [expr {$x / $dbu}]"
                        }
                    }
                }
                # The bridge takes in a strap of its own net that ends within
                # a spacing of it, and the strap vias over it give way to the
                # bridge's own.
                set reach [expr {round($tap_spacing * $dbu)}]
                set vias {}
                foreach swire [[$block findNet $other] getSWires] {
                    foreach box [$swire getWires] {
                        if {[$box yMax] <= $by0 || [$box yMin] >= $by1} {
                            continue
                        }
                        if {[$box isVia]} {
                            lappend vias $box
                        } elseif {[$box getTechLayer] eq $tm1} {
                            if {[$box xMax] >= $bx0 - $reach && [$box xMax] < $bx0 + $overlap} {
                                set bx0 [expr {min($bx0, [$box xMin])}]
                            }
                            if {[$box xMin] <= $bx1 + $reach && [$box xMin] > $bx1 - $overlap} {
                                set bx1 [expr {max($bx1, [$box xMax])}]
                            }
                        }
                    }
                }
                foreach via $vias {
                    if {[$via xMax] > $bx0 && [$via xMin] < $bx1} {
                        odb::dbSBox_destroy $via
                    }
                }
                odb::dbSBox_create $outer_swire $tm1 $bx0 $by0 $bx1 $by1 RING
                set cy [expr {($by0 + $by1) / 2}]
                odb::dbSBox_create $outer_swire $ring_via [expr {$bx0 + $overlap / 2}] $cy RING
                odb::dbSBox_create $outer_swire $ring_via [expr {$bx1 - $overlap / 2}] $cy RING
            }

            # The stub runs from the die edge to the far side of the net's own ring side.
            if {$edge eq "south"} {
                set sy0 [$die yMin]
                set sy1 [$own yMax]
            } else {
                set sy0 [$own yMin]
                set sy1 [$die yMax]
            }
            set swire [lindex [[$block findNet $net_name] getSWires] 0]
            odb::dbSBox_create $swire $tm2 [expr {$x - $half}] $sy0 [expr {$x + $half}] $sy1 STRIPE
            set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
            odb::dbBox_create $bpin $tm2 [expr {$x - $half}] $sy0 [expr {$x + $half}] $sy1
            $bpin setPlacementStatus FIRM
        }
    }
}
puts "Power grid: taps stubbed out to the die edge, the inner rail's through the outer ring"
