# ============================================================================
# eco_finish.tcl
# Checks, refill and results of the spliced patch
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/detail.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN)_eco1.tcl

read_corner_views $repair_corners
read_physical_views
read_def $::env(OUT_DIR)/6_eco_spliced.def
set ::clock_tree_built 1
read_constraints_checked
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# The new routes meet the released wires here for the first time, so the
# router's own check runs on the whole layout before anything is written.
set drc_report $::env(OUT_DIR)/6_final_drc.rpt
file delete -force $drc_report
detailed_route -check_only -output_drc $drc_report -verbose 1
set markers [count_route_markers $drc_report]
puts "ECO: $markers router markers on the spliced layout"
if {$markers} {
    stage_error routing "$markers markers left in $drc_report"
}
set antennas [check_antennas -report_file $::env(OUT_DIR)/6_final_antenna.rpt]
if {$antennas} {
    stage_error antennas "$antennas nets break the antenna rules"
}

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# The fill step keeps its spacing to the fill that is already there, so
# each area is refilled up to its edge. Its area is given in um.
set source [open $::env(OUT_DIR)/6_eco_areas.txt]
set areas [split [string trim [read $source]] "\n"]
close $source
set dbu [$block getDbUnitsPerMicron]
set before [llength [$block getFills]]
foreach area $areas {
    set microns {}
    foreach value $area {
        lappend microns [expr {double($value) / $dbu}]
    }
    density_fill -rules $::env(ECO_FILL_RULES) -area $microns
}
puts "ECO: [expr {[llength [$block getFills]] - $before}] metal fill shapes put back in [llength $areas] areas"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_legal_placement $::env(OUT_DIR)/6_final_legality.rpt
check_constraint_cover
check_supplies $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(OUT_DIR)/6_final.odb
write_def $::env(OUT_DIR)/6_final.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(OUT_DIR)/6_final.v

read_extracted_parasitics $repair_corners $::env(OUT_DIR)/6_final
report_stage_timing final $repair_corners
write_path_report $::env(OUT_DIR)/6_final.rpt $repair_corners

# Paths through the spare gates' outputs
set source [open $::env(OUT_DIR)/6_eco_nets.txt]
set eco_nets [split [string trim [read $source]] "\n"]
close $source
foreach corner $repair_corners {
    foreach name $eco_nets {
        if {[string match eco_* $name]} {
            report_checks -path_delay min_max -scenes $corner -through [get_nets $name] -format end -digits 3
        }
    }
}
report_clock_skew -scenes [lindex $repair_corners 0] -digits 3
lassign [register_spread] earliest latest
puts [format "Final clock: registers from %.3f to %.3f ns, latest arrivals, a spread of %.3f ns" $earliest \
    $latest [expr {$latest - $earliest}]]
report_design_area
