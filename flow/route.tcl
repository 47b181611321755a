# ============================================================================
# route.tcl
# Global route, antennas, repair, decap and detailed route
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/reports.tcl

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

# Free row area is the rows less every placed cell. Decap goes into each gap
# that takes one; plain fill takes the rest at the finish.
proc row_area {} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    return $area
}

proc cell_area {masters} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[llength $masters] && [lsearch -exact $masters [$master getName]] < 0} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# The filler step fails on a gap that its cells cannot fill exactly, and it
# takes the widest cell first. The fill cells narrower than every decap cell
# therefore go in with the decap, and come out again at once.
set free_area [expr {[row_area] - [cell_area {}]}]
set decap_widths {}
foreach name $decap_cells {
    lappend decap_widths [[$db findMaster $name] getWidth]
}
set narrowest [tcl::mathfunc::min {*}$decap_widths]
set narrow_fill {}
foreach name $fill_cells {
    if {[[$db findMaster $name] getWidth] < $narrowest} {
        lappend narrow_fill $name
    }
}
filler_placement -prefix DECAP_ [concat $decap_cells $narrow_fill]
foreach inst [$block getInsts] {
    if {[lsearch -exact $narrow_fill [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
    }
}
global_connect
set decap_area [cell_area $decap_cells]
set decap_share [expr {$decap_area / $free_area}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "Decap: %.0f um2 in %.0f um2 of free row area, a share of %.3f" \
    [expr {$decap_area / $dbu2}] [expr {$free_area / $dbu2}] $decap_share]
if {$decap_share < $decap_share_min} {
    stage_error decap [format "decap covers %.3f of the free row area, under %.2f" $decap_share $decap_share_min]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router's report lists each marker under a "violation type" line.
proc count_route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set source [open $report]
    set lines [report_lines [read $source]]
    close $source
    set markers 0
    foreach line $lines {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
        } elseif {![regexp {^\s*(srcs:|bbox\s*=|cell|net|pin|obs|layer|comment)} $line]} {
            stage_error routing "unread line in $report: $line"
        }
    }
    return $markers
}

set drc_report $::env(OUT_DIR)/5_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
set markers [count_route_markers $drc_report]
puts "Detailed route: $markers markers left"
if {$markers} {
    stage_error routing "$markers markers left in $drc_report"
}

set antennas [check_antennas -report_file $::env(OUT_DIR)/5_route_antenna.rpt]
if {$antennas} {
    stage_error antennas "$antennas nets break the antenna rules"
}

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
