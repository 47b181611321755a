# ============================================================================
# clock_leaves.tcl
# Clock leaf drivers sized down within a slew bound
# ============================================================================

# Sourced by the clock tree stage right after the tree, with
# clock_leaf_cells (smallest first) and clock_leaf_slew (ns) set. A leaf is a
# clock net whose driver is a buffer and that reaches a register or macro
# clock pin. Its driver takes the first cell of the list that keeps every
# sink's slew within the bound on estimated wires, at the worst of the repair
# corners, and keeps its own cell where none does or the first that does is
# no smaller. A smaller driver clocks its sinks later, so a cell is taken
# only while its sinks' latest arrival stays within the latest register
# arrival of the tree as built, and the registers' spread does not grow at
# its late end.

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc leaf_driver {net} {
    global clock_buffer_cells
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            foreach pattern $clock_buffer_cells {
                if {[string match $pattern [$master getName]]} {
                    return [$iterm getInst]
                }
            }
            return NULL
        }
    }
    return NULL
}

proc is_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    expr {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL"}
}

proc latest_sink_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

proc worst_sink_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Cell areas decide what is smaller.
set area {}
foreach name $clock_leaf_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        stage_error "clock leaves" "no cell $name in the libraries"
    }
    dict set area $name [expr {[$master getWidth] * [$master getHeight]}]
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

lassign [register_spread] earliest tree_latest
set leaves 0
set changes {}
set worst_kept 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_clock_sink $iterm]} {
            lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $sinks]} {
        continue
    }
    incr leaves
    set name [$driver getName]
    set own [[$driver getMaster] getName]
    set own_area [expr {[[$driver getMaster] getWidth] * [[$driver getMaster] getHeight]}]
    set chosen $own
    foreach cell $clock_leaf_cells {
        if {[dict get $area $cell] >= $own_area} {
            break
        }
        replace_cell $name $cell
        if {[worst_sink_slew $sinks] <= $clock_leaf_slew &&
            [latest_sink_arrival $sinks] <= $tree_latest} {
            set chosen $cell
            break
        }
    }
    if {$chosen ne [[$driver getMaster] getName]} {
        replace_cell $name $chosen
    }
    if {$chosen ne $own} {
        dict incr changes "$own to $chosen"
    }
    set slew [worst_sink_slew $sinks]
    if {$slew > $worst_kept} {
        set worst_kept $slew
    }
}

if {!$leaves} {
    stage_error "clock leaves" "no leaf of the clock tree found"
}
set resized 0
dict for {change count} $changes {
    puts "Clock leaves: $count drivers $change"
    incr resized $count
}
puts [format "Clock leaves: %d of %d drivers resized, worst sink slew %.3f ns, bound %.3f ns, latest arrival %.3f ns" \
    $resized $leaves $worst_kept $clock_leaf_slew $tree_latest]
