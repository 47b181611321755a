# ============================================================================
# macros.tcl
# Places and fixes the macros listed by the die step
# ============================================================================

foreach entry $macro_places {
    lassign $entry inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

foreach entry $macro_places {
    lassign $entry inst x y orient
    set box [$inst getBBox]
    set dx [expr {abs([microns [$box xMin]] - $x)}]
    set dy [expr {abs([microns [$box yMin]] - $y)}]
    if {[$inst getOrient] ne $orient || $dx > 0.005 || $dy > 0.005} {
        error "macro [$inst getName] is at [microns [$box xMin]] [microns [$box yMin]]\
            [$inst getOrient], not $x $y $orient"
    }
    puts [format "Macro %-24s %-34s %10.3f %10.3f %s" [$inst getName] \
        [[$inst getMaster] getName] $x $y $orient]
}
