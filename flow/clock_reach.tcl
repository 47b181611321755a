# ============================================================================
# clock_reach.tcl
# Far clock sinks moved to a nearer leaf
# ============================================================================

# Sourced by the clock tree stage right after the tree, with
# clock_leaf_reach set (um). A leaf is a clock net that drives registers.
# Every register whose clock pin lies further than the reach from its leaf's
# driver (Manhattan, between cell origins) joins the nearest leaf of the same
# root (the port or the clock gate above both) whose driver is nearer and
# still below the fanout limit.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($clock_leaf_reach * $dbu)}]

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# First driver above a net that is not a one-input buffer, or the port
proc clock_root {net} {
    while 1 {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL"} {
            return port:[$net getName]
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return [$driver getName]
        }
        set net [[lindex $inputs 0] getNet]
    }
}

proc is_register_clock {iterm} {
    expr {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [[[$iterm getInst] getMaster] findMTerm Q] ne "NULL"}
}

# Leaves: driver place, root and load count
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver_inst $net]
    if {$driver eq "NULL"} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves [list $net {*}[$driver getLocation] [expr {[llength [$net getITerms]] - 1}] [clock_root $net]]
    }
}

set moved 0
foreach entry $leaves {
    lassign $entry net x y loads root
    foreach iterm [$net getITerms] {
        if {![is_register_clock $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$inst getLocation] sx sy
        set own [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$own <= $reach} {
            continue
        }
        set best {}
        set index 0
        foreach other $leaves {
            lassign $other other_net ox oy other_loads other_root
            set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
            if {$other_net ne $net && $other_root eq $root && $other_loads < $cell_max_fanout &&
                $distance < $own && (![llength $best] || $distance < [lindex $best 1])} {
                set best [list $index $distance]
            }
            incr index
        }
        if {![llength $best]} {
            puts [format "Clock reach: %s stays %.1f um from its leaf's driver, with no nearer leaf of its root" \
                [$inst getName] [expr {double($own) / $dbu}]]
            continue
        }
        lassign $best index distance
        set other [lindex $leaves $index 0]
        $iterm disconnect
        $iterm connect $other
        lset leaves $index 3 [expr {[lindex $leaves $index 3] + 1}]
        puts [format "Clock reach: %s moved from %s to %s, %.1f um from its driver, not %.1f" [$inst getName] \
            [$net getName] [$other getName] [expr {double($distance) / $dbu}] [expr {double($own) / $dbu}]]
        incr moved
    }
}
puts "Clock reach: $moved registers moved, reach $clock_leaf_reach um"
