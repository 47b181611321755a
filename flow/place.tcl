# ============================================================================
# place.tcl
# Scan stitch and timing-driven placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_timing_views slow
read_db $::env(OUT_DIR)/2_floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density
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

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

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
