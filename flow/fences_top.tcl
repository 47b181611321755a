# ============================================================================
# fences_top.tcl
# Unit fences of the top by instance prefix
# ============================================================================

proc cell_area {inst} {
    global db twins
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $twins $name]} {
        set master [$db findMaster [dict get $twins $name]]
    }
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------

set members [dict create]
set areas [dict create]
foreach fence $unit_fences {
    dict set members [lindex $fence 0] {}
    dict set areas [lindex $fence 0] 0.0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach fence $unit_fences {
        lassign $fence fence_name patterns
        set found 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found 1
                break
            }
        }
        if {$found} {
            dict lappend members $fence_name $inst
            dict set areas $fence_name [expr {[dict get $areas $fence_name] + [cell_area $inst]}]
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

set middle_x [expr {($core_x0 + $core_x1) / 2}]
set west_edge $core_x0
set fence_boxes {}
foreach fence $unit_fences {
    lassign $fence fence_name patterns strip place
    if {[llength [dict get $members $fence_name]] == 0} {
        error "fence $fence_name: no instance matches $patterns"
    }
    if {$strip eq "south"} {
        set y0 $south_y0
        set y1 $south_y1
    } elseif {$strip eq "north"} {
        set y0 $north_y0
        set y1 $north_y1
    } else {
        error "fence $fence_name: unknown strip $strip"
    }
    set width [snap [expr {[dict get $areas $fence_name] / ($y1 - $y0) / $fence_utilization}] $site_width]
    switch -glob -- $place {
        corner {
            set x0 $core_x0
            set x1 [expr {$core_x0 + $clock_entry_width}]
            set west_edge $x1
        }
        west {
            set x0 $west_edge
            set x1 [expr {$west_edge + $width}]
            set west_edge $x1
        }
        centre {
            set x0 [expr {round(($middle_x - $width / 2) / $site_width) * $site_width}]
            set x1 [expr {$x0 + $width}]
        }
        default {
            if {![info exists block_x0($place)]} {
                error "fence $fence_name: no block $place"
            }
            set x0 $block_x0($place)
            set x1 [expr {$x0 + $block_width}]
        }
    }
    if {$x0 < $core_x0 || $x1 > $core_x1} {
        error [format "fence %s: %.2f to %.2f um leaves the core" $fence_name $x0 $x1]
    }
    lappend fence_boxes [list $fence_name $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The floorplan makes an inclusive region of each box once the flops have
# their scan twins, so each unit stays inside its box, and buffers that
# repair and the clock tree add later may enter it.
set unit_regions {}
foreach entry $fence_boxes {
    lassign $entry fence_name x0 y0 x1 y1
    set patterns [lindex [lsearch -inline -index 0 $unit_fences $fence_name] 1]
    lappend unit_regions [list $fence_name $patterns $x0 $y0 $x1 $y1]
    puts [format "Fence %-12s %5d cells %9.0f um2 in %8.2f %8.2f %8.2f %8.2f (%.0f%%)" $fence_name \
        [llength [dict get $members $fence_name]] [dict get $areas $fence_name] $x0 $y0 $x1 $y1 \
        [expr {100.0 * [dict get $areas $fence_name] / (($x1 - $x0) * ($y1 - $y0))}]]
}
