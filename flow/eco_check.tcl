# ============================================================================
# eco_check.tcl
# Router check of a first splice
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/detail.tcl

read_physical_views
read_def $::env(OUT_DIR)/6_eco_spliced_first.def

set report $::env(OUT_DIR)/6_eco_first_drc.rpt
file delete -force $report
detailed_route -check_only -output_drc $report -verbose 1
puts "ECO: [count_route_markers $report] router markers on the first splice"
