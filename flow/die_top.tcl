# ============================================================================
# die_top.tcl
# Core size, slice row, strips and pin places of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

set row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $hard_blocks [$master getName]] >= 0} {
        if {![regexp "${block_pattern}(\\d+)\$" [$inst getName] -> index]} {
            error "block [$inst getName] does not match $block_pattern"
        }
        lappend row [list $index $inst]
    }
}
set row [lsort -integer -index 0 $row]
if {[llength $row] != $block_count} {
    error "[llength $row] blocks found, $block_count expected"
}
set block_master [[lindex $row 0 1] getMaster]
set block_width [microns [$block_master getWidth]]
set block_height [microns [$block_master getHeight]]

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

set north_area 0.0
set south_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[dict exists $twins $name]} {
        set master [$db findMaster [dict get $twins $name]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set north 0
    foreach pattern $north_strip_cells {
        if {[string match $pattern [$inst getName]]} {
            set north 1
        }
    }
    if {$north} {
        set north_area [expr {$north_area + $area}]
    } else {
        set south_area [expr {$south_area + $area}]
    }
}

set row_width [expr {$block_count * $block_width + ($block_count - 1) * $block_channel}]
set core_width [snap [expr {$row_width + 2 * $end_channel}] $site_width]
set north_height [snap [expr {max($north_strip_min, $north_area / $core_width / $strip_utilization)}] $row_height]
set south_height [snap [expr {max($south_strip_min, $south_area / $core_width / $strip_utilization)}] $row_height]
set halo [snap $block_halo $row_height]
set core_height [expr {$south_height + $halo + $block_height + $halo + $north_height}]
puts [format "Floorplan: north strip %.2f um for %.0f um2, south strip %.2f um for %.0f um2" \
    $north_height $north_area $south_height $south_area]

# ----------------------------------------------------------------------------
# Slice places
# ----------------------------------------------------------------------------

set core_x0 $space_left
set core_y0 $space_bottom
set core_x1 [expr {$space_left + $core_width}]
set core_y1 [expr {$space_bottom + $core_height}]
set block_y0 [expr {$core_y0 + $south_height + $halo}]
set block_y1 [expr {$block_y0 + $block_height}]
set macro_places {}
set x [expr {$core_x0 + ($core_width - $row_width) / 2}]
set x [expr {round($x / $site_width) * $site_width}]
foreach entry $row {
    set inst [lindex $entry 1]
    lappend macro_places [list $inst $x $block_y0 $block_orientation]
    set block_x0([$inst getName]) $x
    set x [expr {$x + $block_width + $block_channel}]
}

set south_y0 $core_y0
set south_y1 [expr {$block_y0 - $halo}]
set north_y0 [expr {$block_y1 + $halo}]
set north_y1 $core_y1
source $::env(FLOW_DIR)/fences_top.tcl

# The channels stay plain, so the whole row with its halo is kept free.
set keepouts [list [list $core_x0 [expr {$block_y0 - $halo}] $core_x1 [expr {$block_y1 + $halo}]]]

# ----------------------------------------------------------------------------
# Pin places
# ----------------------------------------------------------------------------

# A cluster group spans the north pins of its slice.
set north_x0 $block_width
set north_x1 0.0
foreach mterm [$block_master getMTerms] {
    set box [$mterm getBBox]
    if {[$box yMax] >= [$block_master getHeight] && [$mterm getSigType] eq "SIGNAL"} {
        set north_x0 [expr {min($north_x0, [microns [$box xMin]])}]
        set north_x1 [expr {max($north_x1, [microns [$box xMax]])}]
    }
}
if {$north_x1 <= $north_x0} {
    error "$design_name: the slice view has no signal pins on its north edge"
}

set pin_regions {}
foreach group $pin_groups_north {
    lassign $group pattern name
    if {![info exists block_x0($name)]} {
        error "pin group $pattern: no block $name"
    }
    lappend pin_regions [list top [expr {$block_x0($name) + $north_x0}] \
        [expr {$block_x0($name) + $north_x1}] [list $pattern]]
}
set middle [expr {($core_x0 + $core_x1) / 2}]
# The segment pins keep a micron inside their span, since a pin on the
# region's edge would stand half outside it.
lappend pin_regions [list bottom [expr {$middle - $south_pin_span / 2 + 1.0}] \
    [expr {$middle + $south_pin_span / 2 - 1.0}] $pins_south]
lappend pin_regions [list left $core_y0 [expr {$core_y0 + $west_pin_span}] $pins_west]

set pin_fixed [list [list $clock_port $pin_layer_ns bottom $clock_pin_offset]]
