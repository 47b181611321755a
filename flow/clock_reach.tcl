# ============================================================================
# clock_reach.tcl
# Far clock sinks moved to a nearer leaf
# ============================================================================

# Sourced by the clock tree stage right after the tree, with
# clock_leaf_reach set (um). A leaf is a clock net that drives registers.
# Every register whose clock pin lies further than the reach from its leaf's
# driver (Manhattan, between cell origins) joins the nearest leaf of the same
# root (the port or the clock gate above both) whose driver is nearer and
# still below the fanout limit. A level that sets clock_leaf_split gives the
# registers that no such leaf takes a new leaf driver beside them, of the
# same cell as their own and on the same input net, so that a gate whose
# registers lie far apart gets a leaf near each of them.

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
set far {}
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
            if {[info exists clock_leaf_split] && $clock_leaf_split} {
                dict lappend far $net $iterm
                continue
            }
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

# ----------------------------------------------------------------------------
# New leaves for the rest
# ----------------------------------------------------------------------------

# The farthest register left on a leaf starts a group with every other one
# left within half the reach of it, and the group's new driver stands at the
# group's centre. The driver's input net takes one more load, so a leaf
# whose input net is at the fanout limit keeps its registers and says so.
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sink_count {net} {
    expr {[llength [$net getITerms]] - 1}
}

set added 0
set db [ord::get_db]
dict for {net iterms} $far {
    set driver [net_driver_inst $net]
    set parent [input_net $driver]
    lassign [$driver getLocation] x y
    while {[llength $iterms]} {
        set start {}
        set longest -1
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance > $longest} {
                set longest $distance
                set start [list $sx $sy]
            }
        }
        set group {}
        set rest {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] sx sy
            if {[llength $group] < $cell_max_fanout &&
                abs($sx - [lindex $start 0]) + abs($sy - [lindex $start 1]) <= $reach / 2} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set iterms $rest
        if {$parent eq "NULL" || [sink_count $parent] >= $cell_max_fanout} {
            foreach iterm $group {
                puts [format "Clock reach: %s stays on %s, whose driver's input net is at the fanout limit" \
                    [[$iterm getInst] getName] [$net getName]]
            }
            continue
        }
        set cx 0
        set cy 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] sx sy
            incr cx $sx
            incr cy $sy
        }
        set cx [expr {$cx / [llength $group]}]
        set cy [expr {$cy / [llength $group]}]
        set name clkbuf_reach_$added
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $parent
            } elseif {[$pin isOutputSignal]} {
                $pin connect $output
            }
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        puts [format "Clock reach: %s on %s takes %d registers of %s, the farthest %.1f um from its old driver" \
            $name [$parent getName] [llength $group] [$net getName] [expr {double($longest) / $dbu}]]
        incr added
    }
}
if {$added} {
    global_connect
    puts "Clock reach: $added leaf drivers added"
}
