# ============================================================================
# route_repair.tcl
# Timing repair on the routed database with extracted wires
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/detail.tcl

read_corner_views $repair_corners
read_db $::env(OUT_DIR)/5_route.odb
set ::clock_tree_built 1
read_constraints_checked
set_propagated_clock [all_clocks]
set_macro_hold_margin
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

foreach corner $repair_corners {
    read_spef -corner $corner $::env(OUT_DIR)/5_route_$corner.spef
}
set figures [report_stage_timing extract $repair_corners]

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Global-route estimates miss what extraction finds by a few tens of ps on
# most paths. A round repairs on the extracted wires, keeping the repair
# margins, and routes again only the nets whose cells moved, changed or
# gained a pin.
proc timing_met {figures} {
    global repair_corners route_setup_floor route_hold_floor
    foreach corner $repair_corners {
        lassign [dict get $figures $corner] setup_wns setup_tns hold_wns
        if {$setup_wns < $route_setup_floor || $hold_wns < $route_hold_floor} {
            return 0
        }
    }
    return 1
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient]]
    }
    return $states
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

set round 0
while {![timing_met $figures] && $round < $route_repair_rounds} {
    incr round
    remove_fillers
    set cells_before [cell_states]
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement

    set cells_after [cell_states]
    set changed [dict create]
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            dict set changed $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set touched [expr {![dict exists $pins_before [$net getName]] ||
                           [dict get $pins_before [$net getName]] ne [net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_route -end_incremental
    puts [format "Repair round %d: %d cells added, moved or resized, %d nets routed again" $round \
        [dict size $changed] $rerouted]

    insert_decap
    route_in_detail $::env(OUT_DIR)/5_repair
    read_extracted_parasitics $repair_corners $::env(OUT_DIR)/5_repair
    set figures [report_stage_timing round$round $repair_corners]
}
if {![timing_met $figures]} {
    stage_error repair "setup or hold is still under its floor after $round rounds"
}
if {!$round} {
    foreach corner $repair_corners {
        file copy -force $::env(OUT_DIR)/5_route_$corner.spef $::env(OUT_DIR)/5_repair_$corner.spef
    }
    puts "Repair: timing met on the routed wires, no round needed"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_legal_placement $::env(OUT_DIR)/5_repair_legality.rpt
check_constraint_cover
check_supplies $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(OUT_DIR)/5_repair.odb
write_path_report $::env(OUT_DIR)/5_repair.rpt $repair_corners
report_design_area
