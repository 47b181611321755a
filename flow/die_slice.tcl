# ============================================================================
# die_slice.tcl
# Core size, macro stack and pin places of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Macros of the stack
# ----------------------------------------------------------------------------

set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}

set stack {}
foreach entry $macro_stack {
    lassign $entry pattern orient
    set found {}
    foreach inst $macro_insts {
        if {[regexp "(^|\[./_\])${pattern}(\$|\[./_\])" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern: [llength $found] instances match"
    }
    set inst [lindex $found 0]
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
        error "macro $pattern: unexpected master [[$inst getMaster] getName]"
    }
    lappend stack [list $inst $orient]
}
if {[llength $stack] != [llength $macro_insts]} {
    error "[llength $macro_insts] macros in the netlist, [llength $stack] in the stack"
}

# ----------------------------------------------------------------------------
# Core width and height
# ----------------------------------------------------------------------------

set macro_width 0.0
set macro_height 0.0
foreach entry $stack {
    set master [[lindex $entry 0] getMaster]
    set macro_width [expr {max($macro_width, [microns [$master getWidth]])}]
    set macro_height [expr {$macro_height + [microns [$master getHeight]]}]
}
set core_area_target [expr {($std_area + $macro_area) / $core_utilization}]
set core_width [snap [expr {$macro_width + $halo_edge + $east_column}] $site_width]
set core_height [snap [expr {$core_area_target / $core_width}] $row_height]
# A level laid out again in a frozen outline keeps that core height, and
# its utilization follows from its own netlist.
if {[info exists frozen_core_height]} {
    puts [format "Floorplan: core height %.2f um from the netlist, %.2f um frozen" $core_height $frozen_core_height]
    set core_height $frozen_core_height
}
puts [format "Floorplan: starting utilization %.1f%% of a %.2f x %.2f um core" \
    [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}] $core_width $core_height]

# Pins face each other across a band (R0 above MX); backs meet in a gap.
set bands {}
set gaps 0.0
for {set i 0} {$i < [llength $stack] - 1} {incr i} {
    set upper [lindex $stack $i 1]
    set lower [lindex $stack [expr {$i + 1}] 1]
    if {$upper eq "R0" && $lower eq "MX"} {
        lappend bands $i
    } else {
        set gaps [expr {$gaps + 2 * $halo_edge}]
    }
}
if {[llength $bands] != 2} {
    error "macro stack gives [llength $bands] bands, expected a search band and a fit band"
}
set free_height [expr {$core_height - $macro_height - $gaps}]
set band_height(0) [expr {round($free_height * $search_band_share / 0.005) * 0.005}]
set band_height(1) [expr {$free_height - $band_height(0)}]
if {min($band_height(0), $band_height(1)) < 4 * $halo_pin_edge} {
    error "bands of $band_height(0) and $band_height(1) um leave no room beyond the halos"
}

# ----------------------------------------------------------------------------
# Macro places, north to south
# ----------------------------------------------------------------------------

set core_x0 $space_left
set core_y0 $space_bottom
set core_x1 [expr {$space_left + $core_width}]
set core_y1 [expr {$space_bottom + $core_height}]
set macro_places {}
set band_span {}
set top $core_y1
for {set i 0} {$i < [llength $stack]} {incr i} {
    lassign [lindex $stack $i] inst orient
    set height [microns [[$inst getMaster] getHeight]]
    set y [expr {$top - $height}]
    lappend macro_places [list $inst $core_x0 $y $orient]
    set band [lsearch -exact $bands $i]
    if {$band >= 0} {
        lappend band_span [list $y [expr {$y - $band_height($band)}]]
        set top [expr {$y - $band_height($band)}]
    } elseif {$i < [llength $stack] - 1} {
        set top [expr {$y - 2 * $halo_edge}]
    }
}
puts [format "Floorplan: search band %.2f um, fit band %.2f um" $band_height(0) $band_height(1)]

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

set unit_regions {}

# Every signal pin of the kit's SRAMs is on the master's bottom edge, which
# faces south at R0 and north at MX.
set keepouts {}
foreach entry $macro_places {
    lassign $entry inst x y orient
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [[$mterm getBBox] yMin] > 0} {
            error "[$master getName]: pin [$mterm getName] is off the bottom edge"
        }
    }
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set below [expr {$orient eq "R0" ? $halo_pin_edge : $halo_edge}]
    set above [expr {$orient eq "MX" ? $halo_pin_edge : $halo_edge}]
    lappend keepouts [list [expr {$x - $halo_edge}] [expr {$y - $below}] \
        [expr {$x + $width + $halo_edge}] [expr {$y + $height + $above}]]
}

# ----------------------------------------------------------------------------
# Pin places
# ----------------------------------------------------------------------------

set column_x0 [expr {$core_x0 + $macro_width + $halo_edge}]
set column_x1 $core_x1
set pin_regions [list \
    [list top $column_x0 $column_x1 $pins_north] \
    [list bottom $column_x0 $column_x1 $pins_south]]

# The clock enters at the foot of the east column.
set pin_fixed [list [list $clock_port $pin_layer_ns bottom [expr {($column_x0 + $column_x1) / 2}]]]

# Chains 0 to 3 cross the search band and 4 to 7 the fit band, so each
# scan_out faces the next slice's scan_in across the channel.
set per_band [expr {$scan_chains / 2}]
for {set k 0} {$k < $scan_chains} {incr k} {
    lassign [lindex $band_span [expr {$k / $per_band}]] band_top band_bottom
    set middle [expr {($band_top + $band_bottom) / 2}]
    set y [expr {$middle + ((($per_band - 1) / 2.0) - ($k % $per_band)) * $scan_pin_pitch}]
    set y [expr {round($y / $track_pitch_y) * $track_pitch_y}]
    lappend pin_fixed [list "$scan_in_port\[$k\]" $pin_layer_ew left $y]
    lappend pin_fixed [list "$scan_out_port\[$k\]" $pin_layer_ew right $y]
}
