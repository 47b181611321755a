# ============================================================================
# abstract.tcl
# LEF and one corner's timing view of the placed partition
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set corner $::env(CORNER)
read_timing_views $corner
read_db $::env(OUT_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Constraints without driving cells or derates
# ----------------------------------------------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# model, and the top derates the model's arcs itself, so the view is written
# from a copy of the SDC without either.
if {![file exists $::env(SDC)]} {
    error "missing constraints: $::env(SDC)"
}
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set kept {}
set skipping 0
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
        set skipping 1
    }
    if {!$skipping} {
        lappend kept $line
    }
    if {$skipping && ![regexp {\\\s*$} $line]} {
        set skipping 0
    }
}
set abstract_sdc $::env(OUT_DIR)/abstract_$corner.sdc
set sink [open $abstract_sdc w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $abstract_sdc
source $rc_script

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $::env(OUT_DIR)/${design_name}_$corner.lib
if {$corner eq [lindex $abstract_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$design_name.lef
}
