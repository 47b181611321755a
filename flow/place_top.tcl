# ============================================================================
# place_top.tcl
# Fanout trees by strip and timing repair of the placed top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_timing_views slow
read_db $::env(OUT_DIR)/3_place.odb
read_constraints
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# The fences have steered global placement and are dropped now. The
# legalizer keeps every cell outside a region that it does not belong to,
# so buffers that repair and the clock tree add inside a unit would be
# pushed to its edge.
set regions [$block getRegions]
foreach region $regions {
    odb::dbRegion_destroy $region
}
puts "Fences: [llength $regions] regions dropped after global placement"

# ----------------------------------------------------------------------------
# Strips and columns
# ----------------------------------------------------------------------------

set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set columns [lsort -integer -index 0 $columns]
set row_y0 [lindex $columns 0 2]
set row_y1 [lindex $columns 0 3]

# A cell belongs to the strip above or below the slice row, and to the
# column of the slice whose west edge it last passed. A slice pin belongs
# to the strip at its edge.
proc group_of {x y} {
    global columns row_y0 row_y1
    set column 0
    foreach entry $columns {
        if {$x >= [lindex $entry 0]} {
            incr column
        }
    }
    if {$y - $row_y0 > $row_y1 - $y} {
        return north$column
    }
    return south$column
}

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------

# Spare cells are under dont_touch and count as loads.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The buffers that repair hung on a net, and the pins that they feed.
proc fanout_tree {root} {
    set buffers {}
    set sinks {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output NULL
            if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
                set output [[$inst findITerm X] getNet]
            }
            if {$output ne "NULL"} {
                lappend buffers [$inst getName]
                lappend nets $output
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

# The tree is rebuilt with one buffer for each strip and column, so that it
# crosses the slice row once a column. The buffers hang on the root (star),
# or the south ones form a chain from west to east and each north one hangs
# on the south one of its column or the last before it (chain). Repair then
# builds each part's tree within its own strip.
proc split_tree {root name cell form} {
    global block db
    lassign [fanout_tree $root] buffers sinks
    if {[llength $buffers]} {
        remove_buffers {*}[get_cells $buffers]
    }
    set groups [dict create]
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set box [$iterm getBBox]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend groups [group_of $x $y] [list $iterm $x $y]
    }

    set feeds [dict create]
    set previous $root
    for {set column 0} {$column <= [llength $::columns]} {incr column} {
        foreach strip {south north} {
            set group $strip$column
            if {![dict exists $groups $group]} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach member [dict get $groups $group] {
                lassign $member iterm x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength [dict get $groups $group]]
            set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_$group]
            $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $previous
            set net [odb::dbNet_create $block ${name}_${group}_net]
            [$buffer findITerm X] connect $net
            foreach member [dict get $groups $group] {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            if {$strip eq "south" && $form eq "chain"} {
                set previous $net
            }
        }
    }
    puts [format "Fanout tree %s: %d buffers removed, %d pins in %d parts: %s" $name \
        [llength $buffers] [llength $sinks] [dict size $groups] [lsort [dict keys $groups]]]
}

# Repair buffers the nets of shared tie cells as well. Each tie net loses
# its buffers, and every load then gets a tie cell of its own beside it.
set tie_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list [lindex $tie_high_cell 0] [lindex $tie_low_cell 0]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_buffers {*}[lindex [fanout_tree [$iterm getNet]] 0]
            }
        }
    }
}
if {[llength $tie_buffers]} {
    remove_buffers {*}[get_cells $tie_buffers]
}
puts "Tie nets: [llength $tie_buffers] buffers removed"
repair_tie_fanout [join $tie_high_cell /]
repair_tie_fanout [join $tie_low_cell /]

foreach entry $split_trees {
    lassign $entry name kind source form
    if {$kind eq "port"} {
        set net [[$block findBTerm $source] getNet]
    } else {
        set net [[$block findITerm $source] getNet]
    }
    if {$net eq "NULL"} {
        error "fanout tree $name: $source has no net"
    }
    split_tree $net $name $split_tree_cell $form
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off wants a buffer at every port that switches. Each stands at its
# pin, ahead of the port register.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[is_buffer [$iterm getInst]]} {
            [$iterm getInst] setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "Port buffers: $port_buffers held under dont_touch, since setup repair would take some out"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
# The first call stops early when it takes the target to be out of reach,
# and the second goes on from where it stopped.
estimate_parasitics -placement
repair_timing -setup
repair_timing -setup
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(OUT_DIR)/3_place.odb
write_def $::env(OUT_DIR)/3_place.def
write_verilog $::env(OUT_DIR)/3_place.v

# The placement is judged on its global routes, since the estimate from
# cell places takes every long wire at the lower layers' resistance.
report_design_area
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT_DIR)/3_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $::env(OUT_DIR)/3_place.rpt
