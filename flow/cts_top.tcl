# ============================================================================
# cts_top.tcl
# Clock trunk, trees below its taps, balance, repair and antennas of the top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/reports.tcl

read_corner_views $repair_corners
read_db $::env(OUT_DIR)/3_place.odb
read_constraints_checked
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set slow [lindex $repair_corners 0]

# ----------------------------------------------------------------------------
# Trunk, H and taps
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_trunk.tcl

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------

# Nets behind clock gates get a tree only when they are listed.
set tree_nets $tap_nets
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend tree_nets [$gated getNet]
    }
}
set tree_names [lsort -unique [lmap net $tree_nets {$net getName}]]

# The library's fanout limit binds the roots of the trees as well. A level
# may bound the span of each sink cluster (cts_cluster_diameter, um).
set_max_fanout $cell_max_fanout [current_design]
set cts_options {}
if {[info exists cts_cluster_diameter]} {
    lappend cts_options -sink_clustering_max_diameter $cts_cluster_diameter
}
clock_tree_synthesis -clk_nets $tree_names -sink_clustering_size $cell_max_fanout \
    -buf_list $cts_buffers -max_skew $cts_max_skew -max_slew $cts_max_slew {*}$cts_options
set_propagated_clock [all_clocks]

# Port delays count from the mean clock arrival of the registers, which the
# SDC finds once the tree is built.
set ::clock_tree_built 1
read_constraints_checked
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance against the slices
# ----------------------------------------------------------------------------

# Mean of early and late arrival of the rising edge of the pin's clock, in
# ns, or nothing at a pin that takes the falling edge. Each pin sees one
# clock in the functional mode.
proc clock_arrival {pin corner} {
    tee -quiet -variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    if {[regexp {\(\S+ v\) r\s} $text]} {
        return {}
    }
    error "no clock arrival read at $pin"
}

# Register and latch clock pins below a net, through buffers, inverters and
# clock gates
proc clock_sinks {net} {
    global clock_buffer_cells clock_inverter_cells
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[$inst findITerm GCLK] ne "NULL"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[match_any $name [concat $clock_buffer_cells $clock_inverter_cells]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend pins [$iterm getName]
            }
        }
    }
    return $pins
}

proc match_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no rising clock arrival at [lindex $pins 0] and the rest of its tap"
    }
    return [expr {$sum / $count}]
}

# The slice's own insertion at a given slew on its clock pin, from its timing
# view: the middle of its earliest and latest clock pins, so that the top's
# registers fall within the slice's own spread. Where the slice's earliest
# pins are SRAM clock pins advanced by up to block_sram_advance (ns), its
# earliest register lies that much later.
proc block_insertion {corner slew} {
    global block_sram_advance
    if {![info exists block_sram_advance]} {
        set block_sram_advance 0.0
    }
    set lib [lindex [block_views lib $corner] 0]
    set source [open $lib]
    set text [read $source]
    close $source
    set sum 0.0
    foreach kind {min max} {
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $kind]
        if {![regexp $pattern $text -> template values]} {
            error "no ${kind}_clock_tree_path in $lib"
        }
        set values [split [string map {" " ""} $values] ,]
        if {$template eq "scalar"} {
            set sum [expr {$sum + [lindex $values 0]}]
            if {$kind eq "min"} {
                set sum [expr {$sum + $block_sram_advance}]
            }
            continue
        }
        set pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $template]
        if {![regexp $pattern $text -> index]} {
            error "no index of $template in $lib"
        }
        set index [split [string map {" " ""} $index] ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set x0 [lindex $index [expr {$i - 1}]]
                set x1 [lindex $index $i]
                set y0 [lindex $values [expr {$i - 1}]]
                set y1 [lindex $values $i]
                set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        set sum [expr {$sum + $value}]
        if {$kind eq "min"} {
            set sum [expr {$sum + $block_sram_advance}]
        }
    }
    return [expr {$sum / 2}]
}

# Mean clock arrival at the slices' own registers: each pin's arrival and the
# slice's insertion at that pin's slew
proc slice_register_arrival {pin corner} {
    set slew [get_property [get_pins $pin] slew_max]
    return [expr {[clock_arrival $pin $corner] + [block_insertion $corner $slew]}]
}

# The top's trees come out later against the slices' once routed and
# extracted than on estimated wires, so the target lies balance_early ahead.
proc slice_target {corner} {
    global slice_pins balance_early
    set sum 0.0
    foreach pin $slice_pins {
        set sum [expr {$sum + [slice_register_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $slice_pins] - $balance_early}]
}

set slice_pins [lmap slice $slices {expr {"[[lindex $slice 0] getName]/$clock_block_pin"}}]

# Arrival of a clock's rising edge at a pin that no register owns, in ns
proc edge_arrival {pin corner} {
    tee -quiet -variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no clock arrival read at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# The APB and test clock trees are balanced for shift, where tck drives
# every tree: the core trees then start at the core mux's test input, and the
# APB tree at its own mux's test input. Their taps' targets move by what
# those inputs differ from the functional ones.
lassign $clock_mux_inputs functional_input test_input
set core_mux [[$block findITerm $clock_source_pin] getInst]
proc mux_shift {mux} {
    global functional_input test_input slow
    set name [$mux getName]
    return [expr {[edge_arrival $name/$test_input $slow] - [edge_arrival $name/$functional_input $slow]}]
}
set core_shift [mux_shift $core_mux]
set target_offset [dict create]
dict for {name mux} $tap_muxes {
    if {$mux eq "NULL"} {
        dict set target_offset $name $core_shift
    } else {
        dict set target_offset $name [expr {$core_shift - [mux_shift $mux]}]
    }
}
puts [format "Clock balance: the core trees start %.3f ns later in shift" $core_shift]

# Each tap that reaches its registers early gets delay cells ahead of its
# buffer, one a round, until its mean arrival is within reach of the slices'
# registers (the slice pins' mean arrival and the slice's own insertion).
# A round takes the largest cell whose delay the tap lacks, within the
# tolerance. The balance runs on the cells' places first and once more on a
# trial global route below.
set tap_pins [dict create]
foreach net $tap_nets inst $tap_insts {
    dict set tap_pins [$inst getName] [clock_sinks $net]
}
set added [dict create]

proc balance_taps {estimate} {
    global tap_insts tap_pins target_offset balance_cells balance_tolerance balance_rounds
    global slow added block db
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set target [slice_target $slow]
        set changed 0
        foreach inst $tap_insts {
            set pins [dict get $tap_pins [$inst getName]]
            if {[llength $pins] == 0} {
                continue
            }
            set behind [expr {$target - [mean_arrival $pins $slow]}]
            if {[dict exists $target_offset [$inst getName]]} {
                set behind [expr {$behind + [dict get $target_offset [$inst getName]]}]
            }
            set cell ""
            foreach {name delay} $balance_cells {
                if {$behind > $balance_tolerance && $delay <= $behind + $balance_tolerance} {
                    set cell $name
                    break
                }
            }
            if {$cell eq ""} {
                continue
            }
            set input [$inst findITerm A]
            set net [$input getNet]
            dict incr added [$inst getName]
            set name [$inst getName]_delay_[dict get $added [$inst getName]]
            set delay [odb::dbInst_create $block [$db findMaster $cell] $name]
            $delay setLocation {*}[$inst getLocation]
            $delay setPlacementStatus PLACED
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            $input disconnect
            [$delay findITerm A] connect $net
            set between [odb::dbNet_create $block ${name}_net]
            $between setSigType CLOCK
            [$delay findITerm X] connect $between
            $input connect $between
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
            $delay setDoNotTouch 1
            set changed 1
        }
        if {!$changed} {
            break
        }
        global_connect
        detailed_placement
        if {$estimate eq "placement"} {
            estimate_parasitics -placement
        } else {
            global_route -allow_congestion
            estimate_parasitics -global_routing
        }
    }
}

balance_taps placement

# ----------------------------------------------------------------------------
# Balance on a trial global route
# ----------------------------------------------------------------------------

# The cells' places see the taps' long wires at the lower layers'
# resistance, so the balance runs once more on a trial global route.
global_route -allow_congestion
estimate_parasitics -global_routing
balance_taps global_route

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Insertion to the slice pins on the trial global route
set port_arrival [clock_arrival $clock_port $slow]
set arrivals {}
foreach pin $slice_pins {
    lappend arrivals [expr {[clock_arrival $pin $slow] - $port_arrival}]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "Clock trunk: insertion to the slice pins %s ns at the %s corner, spread %.3f ns" \
    [join [lmap value $arrivals {format %.3f $value}] " "] $slow $spread]
set target [slice_target $slow]
foreach inst $tap_insts {
    set pins [dict get $tap_pins [$inst getName]]
    set offset [expr {[dict exists $target_offset [$inst getName]] ? [dict get $target_offset [$inst getName]] : 0}]
    puts [format "Clock tap %-20s %4d registers, mean arrival %.3f ns against %.3f, %d delay cells" \
        [$inst getName] [llength $pins] [mean_arrival $pins $slow] [expr {$target + $offset}] \
        [expr {[dict exists $added [$inst getName]] ? [dict get $added [$inst getName]] : 0}]]
}
if {[tcl::mathfunc::max {*}$arrivals] > $trunk_insertion_limit} {
    stage_error "clock trunk" [format "insertion of %.3f ns to a slice pin is over %.3f ns" \
        [tcl::mathfunc::max {*}$arrivals] $trunk_insertion_limit]
}
if {$spread > $trunk_spread_limit} {
    stage_error "clock trunk" [format "slice pins' arrivals spread by %.3f ns, over %.3f ns" $spread $trunk_spread_limit]
}
estimate_parasitics -placement
report_stage_timing tree $repair_corners

# ----------------------------------------------------------------------------
# Crossing inputs
# ----------------------------------------------------------------------------

# In shift the core, APB and test clock trees all run on tck, so every path
# between two functional clocks is timed for hold between trees that are
# balanced only to some tens of ps. A delay cell ahead of each register
# input that such a path reaches covers that. The functional mode bounds
# these paths by set_max_delay alone. Scan inputs are left to the lockups.
set crossing_pins {}
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} {
            continue
        }
        foreach path [find_timing_paths -from $launch -to $capture -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [$path pin]
            if {[get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] is_macro]} {
                continue
            }
            lappend crossing_pins [get_full_name $pin]
        }
    }
}
set padded 0
foreach name [lsort -unique $crossing_pins] {
    set input [$block findITerm $name]
    if {$input eq "NULL" || [[$input getMTerm] getName] in {SCD SCE} || [$input getNet] eq "NULL"} {
        continue
    }
    set net [$input getNet]
    set inst [$input getInst]
    set pad [odb::dbInst_create $block [$db findMaster $crossing_pad_cell] crossing_pad_$padded]
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    $input disconnect
    [$pad findITerm A] connect $net
    set padded_net [odb::dbNet_create $block crossing_pad_${padded}_net]
    [$pad findITerm X] connect $padded_net
    $input connect $padded_net
    $pad setDoNotTouch 1
    incr padded
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "Crossing inputs: $padded delay cells"

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

set_macro_hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_stage_timing repaired $repair_corners

# ----------------------------------------------------------------------------
# Antennas at the slice edges
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/antenna_top.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_legal_placement $::env(OUT_DIR)/4_cts_legality.rpt
check_constraint_cover
check_supplies $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(OUT_DIR)/4_cts.odb
write_def $::env(OUT_DIR)/4_cts.def
write_path_report $::env(OUT_DIR)/4_cts.rpt $repair_corners
report_clock_skew -scenes $slow -digits 3
report_design_area
