# ============================================================================
# place.tcl
# Spares, scan stitch and timing-driven placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl

read_timing_views slow
read_db $::env(OUT_DIR)/2_floorplan.odb
read_constraints_checked
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# First placement, spares and scan chains
# ----------------------------------------------------------------------------

# Soft blockages keep cells out of a strip east of a macro and below its
# pin edge, where its pin escapes meet the traffic along the logic column.
if {[info exists macro_corner_blockages]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $macro_corner_blockages {
        lassign $entry pattern width depth
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp "(^|\[./_\])${pattern}(\$|\[./_\])" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "corner blockage $pattern: [llength $found] macros match"
        }
        set box [[lindex $found 0] getBBox]
        set x0 [expr {[$box xMax] + round($halo_edge * $dbu)}]
        set blockage [odb::dbBlockage_create $block $x0 [expr {[$box yMin] - round($depth * $dbu)}] \
            [expr {$x0 + round($width * $dbu)}] [$box yMax]]
        $blockage setSoft
    }
}

global_placement -density $place_density
if {[info exists spare_flop]} {
    source $::env(FLOW_DIR)/spares.tcl
}
source $::env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# The placer leaves a few cells over blockages, where no row lies. Each goes
# to the nearest free side of the blockages before legalization, so that
# none travels far and repair sees the wires that it will have.
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc blocked {x0 y0 x1 y1} {
    global boxes
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return $box
        }
    }
    return {}
}

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set cell [$inst getBBox]
    set width [expr {[$cell xMax] - [$cell xMin]}]
    set height [expr {[$cell yMax] - [$cell yMin]}]
    lassign [$inst getLocation] x y
    set box [blocked $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$box eq ""} {
        continue
    }
    set queue [list $box]
    set tried {}
    set best {}
    while {[llength $queue] && [llength $tried] < 8} {
        set box [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend tried $box
        lassign $box bx0 by0 bx1 by1
        foreach place [list [list $x [expr {$by0 - $height}]] [list $x $by1] \
                           [list [expr {$bx0 - $width}] $y] [list $bx1 $y]] {
            lassign $place px py
            if {$px < [$core xMin] || $py < [$core yMin] ||
                $px + $width > [$core xMax] || $py + $height > [$core yMax]} {
                continue
            }
            set other [blocked $px $py [expr {$px + $width}] [expr {$py + $height}]]
            if {$other ne ""} {
                if {[lsearch -exact $tried $other] < 0 && [lsearch -exact $queue $other] < 0} {
                    lappend queue $other
                }
                continue
            }
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
    }
    if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
    }
}
puts "Placement: $moved cells moved off blockages"

# Sign-off wants a buffer at every port that switches.
if {[info exists port_buffer_cell]} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
}

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_legal_placement $::env(OUT_DIR)/3_place_legality.rpt
check_constraint_cover
check_supplies $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(OUT_DIR)/3_place.odb
write_def $::env(OUT_DIR)/3_place.def
write_verilog $::env(OUT_DIR)/3_place.v

estimate_parasitics -placement
set report $::env(OUT_DIR)/3_place.rpt
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT_DIR)/3_place_congestion.rpt
