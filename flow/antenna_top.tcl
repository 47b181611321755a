# ============================================================================
# antenna_top.tcl
# Diodes at every slice input and every gate that a slice drives
# ============================================================================

# The slice's abstract has no antenna figures, so the router cannot see the
# gates behind its inputs nor count its outputs as drivers. A diode stands
# beside each slice input pin and beside each gate on a net that a slice
# output drives.

set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster $antenna_cell]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]

set diodes 0
proc add_diode {net x y} {
    global block diode_master diode_pin diodes
    set inst [odb::dbInst_create $block $diode_master "slice_antenna_$diodes"]
    $inst setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $diode_pin] connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch 1
    incr diodes
}

set inputs 0
set gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
                    continue
                }
                lassign [$gate getLocation] x y
                add_diode $net [expr {$x + [[$gate getMaster] getWidth] / 2}] $y
                incr gates
            }
        }
    }
}

global_connect
detailed_placement
puts "Slice antennas: $diodes diodes, $inputs at slice inputs, $gates at gates driven by slices"
