# ============================================================================
# cts.tcl
# Clock tree, port budgets on the tree, setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/reports.tcl

read_corner_views $repair_corners
read_db $::env(OUT_DIR)/3_place.odb
read_constraints_checked
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAMs' clock pins stay on the clock net, so the builder hangs them on
# leaves of the register tree, with their own insertion delay counted, and
# builds no separate tree for the macros. A level may bound the span of
# each sink cluster (cts_cluster_diameter, um).
set cts_options {}
if {[info exists cts_cluster_diameter]} {
    lappend cts_options -sink_clustering_max_diameter $cts_cluster_diameter
}
clock_tree_synthesis -sink_clustering_size $cell_max_fanout -buf_list $cts_buffers \
    -max_skew $cts_max_skew -max_slew $cts_max_slew {*}$cts_options
# A level that bounds the reach of its leaves moves every sink beyond it
# to the nearest leaf within it.
if {[info exists clock_leaf_reach]} {
    source $::env(FLOW_DIR)/clock_reach.tcl
}
# A level that lists leaf cells gives each leaf the smallest that keeps its
# sinks' slew within clock_leaf_slew.
if {[info exists clock_leaf_cells]} {
    source $::env(FLOW_DIR)/clock_leaves.tcl
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port budgets on the tree
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival of the registers, which the
# SDC finds once the tree is built.
set ::clock_tree_built 1
read_constraints_checked
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set insertion [clock_insertion [lindex $repair_corners 0]]
puts [format "Clock tree: insertion %.3f to %.3f ns at the %s corner" {*}$insertion [lindex $repair_corners 0]]
if {[lindex $insertion 1] > $cts_insertion_limit} {
    stage_error "clock tree" [format "insertion of %.3f ns is over the limit of %.3f ns" \
        [lindex $insertion 1] $cts_insertion_limit]
}
report_stage_timing tree $repair_corners

# The builder's skew bound counts the tree alone. The registers' spread,
# routing estimate included, must stay within the slice's share of the
# skew across the hierarchy.
lassign [register_spread] earliest latest
puts [format "Clock tree: registers from %.3f to %.3f ns, a spread of %.3f ns" $earliest $latest \
    [expr {$latest - $earliest}]]
if {$latest - $earliest > $cts_spread_limit} {
    stage_error "clock tree" [format "register spread of %.3f ns is over %.3f ns" [expr {$latest - $earliest}] \
        $cts_spread_limit]
}

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------

# Only a level that lists SRAM clock pins to advance takes this step. The
# advanced pins stand outside the register spread above, on purpose.
if {[info exists sram_clock_advance]} {
    source $::env(FLOW_DIR)/sram_advance.tcl
    report_stage_timing advanced $repair_corners
}

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# A level may repair hold to a smaller margin here (tree_hold_margin), since
# the route stages repair it again. The macros keep their extra margin on top.
set tree_hold [expr {[info exists tree_hold_margin] ? $tree_hold_margin : $hold_margin}]
set_macro_hold_margin $tree_hold
repair_timing -setup -setup_margin $setup_margin

# A level that sets recover_buffer_slack takes repair buffers out of paths
# with that much slack, and one that sets recover_power_share gives the setup
# slack beyond recover_setup_margin back for power. Both come before hold is
# repaired, since they take hold slack that repair would have paid for.
if {[info exists recover_buffer_slack]} {
    source $::env(FLOW_DIR)/buffer_recovery.tcl
}
if {[info exists recover_power_share]} {
    repair_timing -recover_power $recover_power_share -setup_margin $recover_setup_margin
}
repair_timing -hold -hold_margin $tree_hold
detailed_placement
estimate_parasitics -placement
report_stage_timing repaired $repair_corners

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
write_path_report $::env(OUT_DIR)/4_cts.rpt $repair_corners
report_clock_skew -scenes [lindex $repair_corners 0] -digits 3
report_design_area
