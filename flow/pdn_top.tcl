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
# Taps
# ----------------------------------------------------------------------------

# Each rail is fed at pins on its TopMetal2 ring sides, spread evenly over
# the die's width along the south and north edges, so that both rails'
# taps of an edge share their x places.
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set sides {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            if {[[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$box getDY]} {
                continue
            }
            lappend sides [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    set sides [lsort -integer -index 0 $sides]
    if {[llength $sides] != 2} {
        error "$net_name: [llength $sides] TopMetal2 ring sides, 2 expected"
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set half [expr {round($tap_length * $dbu / 2)}]
    set die [$block getDieArea]
    foreach side $sides count [list $taps_south $taps_north] {
        lassign $side y0 y1
        for {set i 0} {$i < $count} {incr i} {
            set x [expr {round([$die xMin] + [$die dx] * ($i + 0.5) / $count)}]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer TopMetal2] [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
            $bpin setPlacementStatus FIRM
        }
    }
}
