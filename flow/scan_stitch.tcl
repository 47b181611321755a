# ============================================================================
# scan_stitch.tcl
# Orders and joins the scan chains by location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc match_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Root of the clock at a pin: an input port, or the clock mux that starts a
# tree. Buffers, inverters and clock gates are passed.
proc clock_root {iterm} {
    global clock_buffer_cells clock_inverter_cells
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none $inverted]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list none $inverted]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$master findMTerm S] ne "NULL"} {
            return [list "mux:[$inst getName]" $inverted]
        } elseif {[match_any $name $clock_inverter_cells]} {
            set inverted [expr {1 - $inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[match_any $name $clock_buffer_cells]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "cell:[$inst getName]" $inverted]
        }
    }
    return [list none $inverted]
}

# West to east in columns, down one column and up the next. Where a row of
# blocks parts the flops (scan_split_at_blocks), the part north of the row
# is run first and the part south of it back from east to west, so that a
# chain crosses the row once.
proc serpentine {items width} {
    global band_split
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set band [expr {$band_split ne "" && $y < $band_split}]
        set column [expr {int(floor($x / $width))}]
        if {$band} {
            set column [expr {-$column}]
        }
        set along [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $band $column $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# Cuts a list into count pieces whose lengths differ by at most one.
proc split_even {items count} {
    set total [llength $items]
    set pieces {}
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set size [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
        lappend pieces [lrange $items $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $pieces
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm base} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $base]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Chain elements
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    if {[match_any [$inst getName] $scan_exclude]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [clock_root [$inst findITerm CLK]] root inverted
    if {$root eq "none" || [string match cell:* $root]} {
        error "scan flop [$inst getName]: clock root $root"
    }
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $root $inverted]
}

set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "${scan_in_port}\[0\]"] ne "NULL"} {
        lassign [$inst getLocation] x y
        lassign [clock_root [$inst findITerm $clock_port]] root inverted
        lappend blocks [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $root 0]
    }
}
set blocks [lsort -real -index 1 $blocks]

set band_split ""
if {[info exists scan_split_at_blocks] && $scan_split_at_blocks && [llength $blocks]} {
    set box [[lindex $blocks 0 0] getBBox]
    set band_split [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set roots {}
foreach flop $flops {
    dict incr roots [lindex $flop 3]
}
puts "Scan stitch: [llength $flops] flops, [llength $blocks] blocks, roots $roots"

# ----------------------------------------------------------------------------
# Chain contents
# ----------------------------------------------------------------------------

for {set k 0} {$k < $scan_chains} {incr k} {
    set chain($k) {}
}

if {$scan_edge_root eq ""} {
    # One tree: stripes from north to south, matched to the scan pins by height.
    if {[dict size $roots] > 1 && $scan_lockup_cell eq ""} {
        error "flops on [dict size $roots] clock trees and no lockup cell: $roots"
    }
    set stripes [split_even [lsort -real -decreasing -index 2 $flops] $scan_chains]
    set pins {}
    for {set k 0} {$k < $scan_chains} {incr k} {
        set bpin [lindex [[$block findBTerm "${scan_in_port}\[$k\]"] getBPins] 0]
        set box [$bpin getBBox]
        lappend pins [list $k [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set order [lsort -real -decreasing -index 1 $pins]
    for {set i 0} {$i < $scan_chains} {incr i} {
        set k [lindex $order $i 0]
        set chain($k) [serpentine [lindex $stripes $i] $scan_column_width]
    }
} else {
    # The first and last flops of each chain sit on the edge tree, and the
    # other trees follow west to east, the blocks' tree last.
    set edge {}
    set falling {}
    set middle {}
    foreach flop $flops {
        if {[lindex $flop 3] eq $scan_edge_root} {
            if {[lindex $flop 4]} {
                lappend falling $flop
            } else {
                lappend edge $flop
            }
        } else {
            dict lappend middle [lindex $flop 3] $flop
        }
    }
    if {[llength $edge] < 2 * $scan_chains} {
        error "[llength $edge] rising flops on $scan_edge_root, [expr {2 * $scan_chains}] needed"
    }
    set block_root [expr {[llength $blocks] ? [lindex $blocks 0 3] : ""}]
    set trees {}
    dict for {root members} $middle {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [lindex $flop 1]}]
        }
        set mean [expr {$root eq $block_root ? 1e12 : $sum / [llength $members]}]
        lappend trees [list $root $mean]
    }
    set trees [lsort -real -index 1 $trees]

    # Falling-edge flops come first, so that each shifts one bit.
    set edge [serpentine $edge $scan_column_width]
    set tails [lrange $edge 0 [expr {$scan_chains - 1}]]
    set heads [split_even [concat $falling [lrange $edge $scan_chains end]] $scan_chains]

    # Each chain also runs through the blocks' own chains, which this script
    # cut from their flops with the first ones a flop longer. Where a block
    # netlist is named (scan_block_netlist, a file of each block's build
    # folder), this level's segments make up the difference, so that whole
    # chains differ by one flop at most.
    set block_lengths [lrepeat $scan_chains 0]
    if {[info exists scan_block_netlist]} {
        foreach element $blocks {
            set master [[[lindex $element 0] getMaster] getName]
            set path $::env(BUILD_DIR)/[block_view_dir $master]/$scan_block_netlist
            if {![file exists $path]} {
                error "missing netlist of block $master: $path"
            }
            set source [open $path]
            set count [regexp -all -line {^\s*sg13g2_sdf\w*\s} [read $source]]
            close $source
            for {set k 0} {$k < $scan_chains} {incr k} {
                lset block_lengths $k [expr {[lindex $block_lengths $k] + $count / $scan_chains
                    + ($k < $count % $scan_chains ? 1 : 0)}]
            }
        }
    }
    set total [llength $flops]
    set grand [expr {$total + [tcl::mathop::+ {*}$block_lengths]}]
    set counts {}
    for {set k 0} {$k < $scan_chains} {incr k} {
        set target [expr {$grand / $scan_chains + ($k < $grand % $scan_chains ? 1 : 0) - [lindex $block_lengths $k]}]
        lappend counts [expr {$target - [llength [lindex $heads $k]] - 1}]
    }
    set pieces {}
    foreach tree $trees {
        lappend pieces [serpentine [dict get $middle [lindex $tree 0]] $scan_column_width]
    }
    set pool [concat {*}$pieces]
    set start 0
    for {set k 0} {$k < $scan_chains} {incr k} {
        set size [lindex $counts $k]
        set chain($k) [concat [lindex $heads $k] [lrange $pool $start [expr {$start + $size - 1}]]]
        incr start $size
    }
    if {$start != [llength $pool]} {
        error "scan split left [expr {[llength $pool] - $start}] flops"
    }
    # Pieces of each tree stay together within a chain.
    for {set k 0} {$k < $scan_chains} {incr k} {
        set keyed {}
        set rank 0
        foreach flop $chain($k) {
            set root [lindex $flop 3]
            set tree [lsearch -index 0 $trees $root]
            lappend keyed [list [expr {$root eq $scan_edge_root ? -1 : $tree}] $rank $flop]
            incr rank
        }
        set chain($k) {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend chain($k) [lindex $entry 2]
        }
        set chain($k) [concat $chain($k) $blocks [list [lindex $tails $k]]]
    }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A spare flop has its data pin tied, so outside shift its output is a
# constant. The timer reads two of them on one block's scan inputs as one
# signal and stops the stage, so a chain never enters a block from a spare
# flop. It trades places with the nearest flop of its own tree and edge,
# other than a synchronizer stage (scan_hop_exclude), whose output would
# carry the hop's wire on a reset tree.
proc tied_data {inst} {
    global tie_high_cell tie_low_cell
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[$driver getInst] getMaster]
    return [expr {[$master getName] in [list [lindex $tie_high_cell 0] [lindex $tie_low_cell 0]]}]
}

# A chain never ends on a synchronizer's first stage, and its last flop
# drives no port, so scan_out comes straight from it. Where
# scan_end_on_spare is 0, it never ends on a spare flop either (see
# tied_data above).
proc fit_to_end {flop} {
    global sync_first_stage scan_end_on_spare
    set inst [lindex $flop 0]
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    if {[match_any [$inst getName] $sync_first_stage]} {
        return 0
    }
    if {[info exists scan_end_on_spare] && !$scan_end_on_spare && [tied_data $inst]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

for {set k 0} {$k < $scan_chains} {incr k} {
    set last [expr {[llength $chain($k)] - 1}]
    if {[fit_to_end [lindex $chain($k) $last]]} {
        continue
    }
    set swap -1
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        set flop [lindex $chain($k) $i]
        if {[lindex $flop 3] eq [lindex $chain($k) $last 3] && [fit_to_end $flop]} {
            set swap $i
            break
        }
    }
    if {$swap < 0} {
        error "chain $k has no flop that may end it"
    }
    set moved [lindex $chain($k) $last]
    lset chain($k) $last [lindex $chain($k) $swap]
    lset chain($k) $swap $moved
}

set hop_exclude [expr {[info exists scan_hop_exclude] ? $scan_hop_exclude : {}}]
for {set k 0} {$k < $scan_chains} {incr k} {
    for {set i 0} {$i < [llength $chain($k)] - 1} {incr i} {
        set flop [lindex $chain($k) $i]
        set inst [lindex $flop 0]
        if {[[$inst getMaster] isBlock] || ![[[lindex $chain($k) [expr {$i + 1}] 0] getMaster] isBlock]} {
            continue
        }
        if {![tied_data $inst]} {
            continue
        }
        set swap -1
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            set other [lindex $chain($k) $j]
            if {[lindex $other 3] eq [lindex $flop 3] && [lindex $other 4] == [lindex $flop 4]
                && ![[[lindex $other 0] getMaster] isBlock] && ![tied_data [lindex $other 0]]
                && ![match_any [[lindex $other 0] getName] [concat $sync_first_stage $hop_exclude]]} {
                set swap $j
                break
            }
        }
        if {$swap < 0} {
            error "chain $k enters [[lindex $chain($k) [expr {$i + 1}] 0] getName] from spare flop [$inst getName] and has no flop to take its place"
        }
        lset chain($k) $i [lindex $chain($k) $swap]
        lset chain($k) $swap $flop
    }
}

# Where a chain changes clock tree, a lockup latch hangs on the flop before
# the change. That flop is never a synchronizer's first stage, which must
# feed its second stage alone: it trades places with a flop of its own tree
# and edge.
for {set k 0} {$k < $scan_chains} {incr k} {
    for {set i 0} {$i < [llength $chain($k)] - 1} {incr i} {
        set flop [lindex $chain($k) $i]
        set root [lindex $flop 3]
        if {$root eq [lindex $chain($k) [expr {$i + 1}] 3] || [[[lindex $flop 0] getMaster] isBlock]} {
            continue
        }
        if {![match_any [[lindex $flop 0] getName] $sync_first_stage]} {
            continue
        }
        # An earlier flop of the same tree and edge is taken first; at the
        # head of a chain only a later one is left.
        set swap -1
        set candidates {}
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            lappend candidates $j
        }
        for {set j [expr {$i + 2}]} {$j < [llength $chain($k)]} {incr j} {
            lappend candidates $j
        }
        foreach j $candidates {
            set other [lindex $chain($k) $j]
            if {[lindex $other 3] eq $root && [lindex $other 4] == [lindex $flop 4]
                && ![[[lindex $other 0] getMaster] isBlock]
                && ![match_any [[lindex $other 0] getName] $sync_first_stage]} {
                set swap $j
                break
            }
        }
        if {$swap < 0} {
            error "chain $k changes tree after [[lindex $flop 0] getName] and has no flop to take its place"
        }
        lset chain($k) $i [lindex $chain($k) $swap]
        lset chain($k) $swap $flop
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set lockups 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set net [port_net "${scan_in_port}\[$k\]"]
    set previous {}
    foreach element $chain($k) {
        lassign $element inst x y root
        set is_block [[$inst getMaster] isBlock]

        if {$previous ne "" && [lindex $previous 3] ne $root} {
            if {$scan_lockup_cell eq ""} {
                error "chain $k changes clock tree at [$inst getName] and has no lockup cell"
            }
            lassign $previous launcher
            if {[[$launcher getMaster] isBlock]} {
                set launch_clock [[$launcher findITerm $clock_port] getNet]
            } else {
                set launch_clock [[$launcher findITerm CLK] getNet]
            }
            set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] "scan_lockup_${k}_$lockups"]
            set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high_cell 0]] "scan_lockup_tie_${k}_$lockups"]
            set tie_net [odb::dbNet_create $block "scan_lockup_tie_${k}_${lockups}_net"]
            [$tie findITerm [lindex $tie_high_cell 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect $launch_clock
            set net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_net"]
            [$latch findITerm Q] connect $net
            lassign [$launcher getLocation] lx ly
            $latch setLocation $lx $ly
            $tie setLocation $lx $ly
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            incr lockups
        }

        if {$is_block} {
            set input [$inst findITerm "${scan_in_port}\[$k\]"]
            $input disconnect
            $input connect $net
            set net [output_net [$inst findITerm "${scan_out_port}\[$k\]"] "[$inst getName]_scan_out_$k"]
        } else {
            [$inst findITerm SCD] connect $net
            set net [output_net [$inst findITerm Q] "[$inst getName]_scan_q"]
        }
        set previous $element
    }

    # A tie cell that drove the port alone goes with its net.
    set port [$block findBTerm "${scan_out_port}\[$k\]"]
    set old [$port getNet]
    if {$old ne "NULL" && $old ne $net} {
        $port disconnect
        set driver [net_driver $old]
        if {$driver ne "NULL" && [llength [$old getITerms]] == 1} {
            set tie [$driver getInst]
            set pins 0
            foreach iterm [$tie getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    incr pins
                }
            }
            if {$pins == 1 && ![[$tie getMaster] isBlock]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        } elseif {[$old getName] eq [$port getName]} {
            $old rename "scan_chain_${k}_tail"
        }
    }
    if {[$port getNet] ne $net} {
        $port connect $net
    }
}

# Lockup latches and their tie cells join the supplies.
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set count 0
    foreach element $chain($k) {
        if {![[[lindex $element 0] getMaster] isBlock]} {
            incr count
        }
    }
    lappend lengths $count
}
puts "Scan stitch: $scan_chains chains of $lengths own flops, $lockups lockup latches"
