# ============================================================================
# clock_trunk.tcl
# Hand-placed core clock trunk, H to the slices, and taps
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

set source_iterm [$block findITerm $clock_source_pin]
if {$source_iterm eq "NULL"} {
    error "clock trunk: no pin $clock_source_pin"
}
set source_net [$source_iterm getNet]
lassign [box_centre [[$source_iterm getInst] getBBox]] source_x source_y

# Slices from west to east, each with its clock pin
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $clock_block_pin] ne "NULL"} {
        set box [$inst getBBox]
        lassign [box_centre [[$inst findITerm $clock_block_pin] getBBox]] pin_x pin_y
        lappend slices [list $inst $pin_x $pin_y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set slices [lsort -integer -index 1 $slices]
if {[llength $slices] != 4} {
    error "clock trunk: [llength $slices] slices with a $clock_block_pin pin, 4 expected"
}
set row_y0 [lindex $slices 0 4]
set row_y1 [lindex $slices 0 6]
set core [$block getCoreArea]

# Rows of the south and north strips
set south_rows {}
set north_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_y0} {
        lappend south_rows [$box yMin]
    } elseif {[$box yMin] >= $row_y1} {
        lappend north_rows [$box yMin]
    }
}
set south_rows [lsort -integer -unique $south_rows]
set north_rows [lsort -integer -unique $north_rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The trunk runs along a row a quarter up the south strip and the H along
# one three quarters up, so that the west half of the H does not run beside
# the trunk, whose wire would load it more than the east half. Leaf buffers
# stand in the strip's top row under the slice pins, and the north taps in
# the bottom row of the north strip.
set trunk_y [lindex $south_rows [expr {[llength $south_rows] / 4}]]
set h_y [lindex $south_rows [expr {3 * [llength $south_rows] / 4}]]
set leaf_y [lindex $south_rows end]
set north_y [lindex $north_rows 0]

# Channel east of each slice, where its north branch climbs
set channels {}
for {set k 0} {$k < 4} {incr k} {
    set east [lindex $slices $k 5]
    if {$k < 3} {
        set next [lindex $slices [expr {$k + 1}] 3]
    } else {
        set next [$core xMax]
    }
    lappend channels [expr {($east + $next) / 2}]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

set trunk_insts {}
set trunk_nets {}

# A net never takes the name of a cell, which the sign-off netlist reader
# refuses.
proc clock_net {name} {
    global block trunk_nets
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lappend trunk_nets $net
    return $net
}

# A buffer at a point, its input on one net and its output on a new one
proc clock_buffer {name master x y input} {
    global block db site_width trunk_insts
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set x [expr {round(double($x) / $site_width) * $site_width}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [clock_net $name]
    [$inst findITerm X] connect $output
    lappend trunk_insts $inst
    return $output
}

# Buffers at even steps from x0 to x1, the last one at x1; returns its net.
proc buffer_line {stem input x0 x1 y} {
    global trunk_cell trunk_spacing
    set count [expr {max(1, int(ceil(abs($x1 - $x0) / ($trunk_spacing * $::dbu))))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
        set net [clock_buffer ${stem}_$i $trunk_cell $x $y $net]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every load of the core clock but the slices, and registers that hang on
# the clock port itself, move to the taps.
set sinks {}
foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
    }
}
set port_net [[$block findBTerm $clock_port] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach slice $slices {
    [[lindex $slice 0] findITerm $clock_block_pin] disconnect
}

# ----------------------------------------------------------------------------
# Trunk and H
# ----------------------------------------------------------------------------

set pins_x [lmap slice $slices {lindex $slice 1}]
set centre_x [expr {([lindex $pins_x 0] + [lindex $pins_x 1] + [lindex $pins_x 2] + [lindex $pins_x 3]) / 4.0
    + $h_centre_shift * $dbu}]
set west_x [expr {([lindex $pins_x 0] + [lindex $pins_x 1]) / 2.0}]
set east_x [expr {([lindex $pins_x 2] + [lindex $pins_x 3]) / 2.0}]

# The mux drives only a root buffer beside it.
set root_net [clock_buffer clock_root $trunk_cell $source_x $source_y $source_net]
set centre_net [buffer_line clock_trunk $root_net $source_x $centre_x $trunk_y]
set west_net [buffer_line clock_h_west $centre_net $centre_x $west_x $h_y]
set east_net [buffer_line clock_h_east $centre_net $centre_x $east_x $h_y]

set branch_nets {}
foreach k {0 1 2 3} half {west west east east} {
    set half_x [set ${half}_x]
    set half_net [set ${half}_net]
    lappend branch_nets [buffer_line clock_h_$k $half_net $half_x [lindex $pins_x $k] $h_y]
}

# Each branch feeds its slice through a leaf buffer under the pin, so the
# slice pin's net carries nothing else.
set leaf_nets {}
foreach slice $slices branch $branch_nets k {0 1 2 3} {
    lassign $slice inst pin_x
    set leaf [clock_buffer clock_leaf_$k $trunk_cell $pin_x $leaf_y $branch]
    [$inst findITerm $clock_block_pin] connect $leaf
    lappend leaf_nets $leaf
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Register sinks go to the tap of their strip and of the nearest slice pin.
# Clock gates get taps of their own, since a gate and its own tree delay
# its registers, and the balance can then give the gated taps less delay.
set groups [dict create]
foreach iterm $sinks {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    set nearest 0
    for {set k 1} {$k < 4} {incr k} {
        if {abs($x - [lindex $pins_x $k]) < abs($x - [lindex $pins_x $nearest])} {
            set nearest $k
        }
    }
    set group [expr {$y >= $row_y1 ? "north" : "south"}]_$nearest
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        append group _gated
    }
    dict lappend groups $group [list $iterm $x $y]
}

# Each branch drives its leaf and one tap root beside it, so that all four
# branches carry the same load. A north tap climbs the channel east of its
# slice: one buffer at each mouth, the upper one driving the tap. A south
# tap stands at its sinks' centre.
set tap_roots {}
foreach branch $branch_nets k {0 1 2 3} {
    lappend tap_roots [clock_buffer clock_taps_$k $trunk_cell [lindex $pins_x $k] $h_y $branch]
}
set tap_nets {}
set tap_insts {}
set climbs [dict create]
dict for {group members} [lsort -stride 2 -index 0 $groups] {
    lassign [split $group _] strip k
    set branch [lindex $tap_roots $k]
    if {$strip eq "north"} {
        set channel_x [lindex $channels $k]
        if {![dict exists $climbs $k]} {
            dict set climbs $k [clock_buffer clock_climb_$k $trunk_cell $channel_x $leaf_y $branch]
        }
        set tap [clock_buffer clock_tap_$group $tap_cell $channel_x $north_y [dict get $climbs $k]]
    } else {
        set sum_x 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
        }
        set tap [clock_buffer clock_tap_$group $tap_cell [expr {$sum_x / [llength $members]}] $trunk_y $branch]
    }
    foreach member $members {
        [lindex $member 0] connect $tap
    }
    lappend tap_nets $tap
    lappend tap_insts [lindex $trunk_insts end]
    puts [format "Clock tap %-8s %4d sinks" $group [llength $members]]
}

# ----------------------------------------------------------------------------
# Roots of the other clocks
# ----------------------------------------------------------------------------

# The APB and test clock trees each start at a root buffer, which the
# balance treats as a tap. The test clock mux inputs stay on the port's own
# net, so that in shift the core and APB trees see tck straight from the
# pin and the test clock tree is not built out to them.
set roots {}
set tap_muxes [dict create]
foreach pin $other_clock_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        error "clock trunk: no pin $pin"
    }
    lappend roots [list [regsub -all {\W} [[$iterm getInst] getName] _] [$iterm getNet] [$iterm getInst]]
}
foreach port $other_clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "clock trunk: no port $port"
    }
    lappend roots [list $port [$bterm getNet] NULL]
}
foreach root $roots {
    lassign $root stem net driver
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst findITerm S] ne "NULL"} {
            continue
        }
        lassign [box_centre [$inst getBBox]] x y
        incr sum_x $x
        incr sum_y $y
        lappend loads $iterm
    }
    if {[llength $loads] == 0} {
        error "clock trunk: the $stem clock has no loads"
    }
    if {$driver ne "NULL"} {
        lassign [box_centre [$driver getBBox]] x y
    } else {
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    set tap [clock_buffer clock_tap_$stem $tap_cell $x $y $net]
    foreach iterm $loads {
        $iterm connect $tap
    }
    lappend tap_nets $tap
    lappend tap_insts [lindex $trunk_insts end]
    dict set tap_muxes [[lindex $trunk_insts end] getName] $driver
    puts [format "Clock tap %-8s %4d sinks" $stem [llength $loads]]
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# The hand-placed cells are legalized with the rest and then held, and
# repair leaves them and their nets as they are.
global_connect
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
# Wires of the trunk and the H are twice as wide and twice as far from
# their neighbours, which keeps their delay low and the four branches alike.
set trunk_range [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $trunk_range *2] -spacing [list $trunk_range *2]
foreach net $trunk_nets {
    if {[lsearch -exact $tap_nets $net] < 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        $net setDoNotTouch 1
    }
}
puts [format "Clock trunk: %d cells, centre at %.2f um, %d taps" [llength $trunk_insts] \
    [microns $centre_x] [llength $tap_nets]]
