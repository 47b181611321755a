# ============================================================================
# pins.tcl
# Fixed pins first, then each edge's groups by region
# ============================================================================

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique $names]
}

# ----------------------------------------------------------------------------
# Fixed pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
foreach entry $pin_fixed {
    lassign $entry port layer edge position
    switch $edge {
        left   { set location [list 0 $position] }
        right  { set location [list $die_x1 $position] }
        bottom { set location [list $position 0] }
        top    { set location [list $position $die_y1] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Pins by region
# ----------------------------------------------------------------------------

set placed {}
foreach entry $pin_fixed {
    lappend placed [lindex $entry 0]
}
foreach entry $pin_regions {
    lassign $entry edge begin end patterns
    set names {}
    foreach name [port_names $patterns] {
        if {[lsearch -exact $placed $name] < 0} {
            lappend names $name
        }
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
}
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance 2 -min_distance_in_tracks

# Every port has a pin on the die edge.
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
