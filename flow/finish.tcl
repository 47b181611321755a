# ============================================================================
# finish.tcl
# Fill cells, metal fill and the final database, DEF and netlist
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/reports.tcl

read_corner_views $repair_corners
read_db $::env(OUT_DIR)/5_repair.odb
set ::clock_tree_built 1
read_constraints_checked
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement -prefix FILLER_ $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

density_fill -rules $::env(FLOW_DIR)/settings/${design_name}_fill.json

# The level above needs one layer free in some bands across the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cleared 0
foreach band [fill_free_bands] {
    lassign $band low high
    set low [expr {round($low * $dbu)}]
    set high [expr {round($high * $dbu)}]
    foreach fill [$block getFills] {
        set box [$fill getRect]
        if {[[$fill getTechLayer] getName] eq $fill_free_layer && [$box yMax] > $low && [$box yMin] < $high} {
            odb::dbFill_destroy $fill
            incr cleared
        }
    }
}
set counts {}
foreach fill [$block getFills] {
    dict incr counts [[$fill getTechLayer] getName]
}
puts "Metal fill: $counts, $cleared cleared from the free bands"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_legal_placement $::env(OUT_DIR)/6_final_legality.rpt
check_constraint_cover
check_supplies $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The netlist leaves out the cells that have no logic.
write_db $::env(OUT_DIR)/6_final.odb
write_def $::env(OUT_DIR)/6_final.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(OUT_DIR)/6_final.v

read_extracted_parasitics $repair_corners $::env(OUT_DIR)/6_final
report_stage_timing final $repair_corners

# Hold into the macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros]} {
    foreach corner $repair_corners {
        report_checks -path_delay min -scenes $corner -to [get_cells $macros] -format end \
            -group_path_count 3 -digits 3
    }
}
# A level that sizes its clock leaves by estimate bounds the clock pins'
# slew again on the final wires.
if {[info exists clock_pin_slew_limit]} {
    lassign [worst_clock_pin_slew] slew pin
    puts [format "Final clock: worst clock pin slew %.3f ns at %s, limit %.3f ns" $slew $pin $clock_pin_slew_limit]
    if {$slew > $clock_pin_slew_limit} {
        stage_error "clock slew" [format "%.3f ns at %s is over %.3f ns" $slew $pin $clock_pin_slew_limit]
    }
}
write_path_report $::env(OUT_DIR)/6_final.rpt $repair_corners
report_clock_skew -scenes [lindex $repair_corners 0] -digits 3
lassign [register_spread] earliest latest
puts [format "Final clock: registers from %.3f to %.3f ns, latest arrivals, a spread of %.3f ns" $earliest \
    $latest [expr {$latest - $earliest}]]
report_design_area
