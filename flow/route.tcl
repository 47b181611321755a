# ============================================================================
# route.tcl
# Global route, antennas, repair, decap and detailed route
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/detail.tcl

read_corner_views $repair_corners
read_db $::env(OUT_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints_checked
set_propagated_clock [all_clocks]
set_macro_hold_margin
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A route short of tracks ends the stage here, as global_route fails on it
# without -allow_congestion.
global_route -verbose -congestion_report_file $::env(OUT_DIR)/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global $repair_corners

# ----------------------------------------------------------------------------
# Timing and antennas on global routes
# ----------------------------------------------------------------------------

# Only the nets that repair touches are routed again, so the clock wires and
# the hold that repair has just met stay as they are.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_route_congestion.rpt

repair_antennas $antenna_cell -ratio_margin $antenna_margin
estimate_parasitics -global_routing
report_stage_timing repaired $repair_corners

# The congestion report lists each gcell edge over its adjusted capacity.
proc count_congested_edges {report} {
    set edges 0
    if {[file exists $report]} {
        set source [open $report]
        foreach line [report_lines [read $source]] {
            if {[regexp {^\s*violation type: (Horizontal|Vertical) congestion} $line]} {
                incr edges
            } elseif {![regexp {^\s*(violation type:|srcs:|comment:|bbox\s*=)} $line]} {
                close $source
                stage_error "global route" "unread line in $report: $line"
            }
        }
        close $source
    }
    return $edges
}
puts "Global route: [count_congested_edges $::env(OUT_DIR)/5_route_congestion.rpt] gcell edges over\
    the adjusted capacity"

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

insert_decap

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

route_in_detail $::env(OUT_DIR)/5_route

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_legal_placement $::env(OUT_DIR)/5_route_legality.rpt
check_constraint_cover
check_supplies $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(OUT_DIR)/5_route.odb
read_extracted_parasitics $repair_corners $::env(OUT_DIR)/5_route
report_stage_timing routed $repair_corners
write_path_report $::env(OUT_DIR)/5_route.rpt $repair_corners
report_design_area
