# ============================================================================
# abstract.tcl
# LEF and one corner's timing view of the routed partition
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set corner $::env(CORNER)
read_corner_views [list $corner]
read_db $::env(OUT_DIR)/6_final.odb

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
set ::clock_tree_built 1
read_sdc $abstract_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_extracted_parasitics [list $corner] $::env(OUT_DIR)/abstract_$corner
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $::env(OUT_DIR)/${design_name}_$corner.lib
# Fill on a layer that is kept free in bands would block that whole layer
# in the view. It is left out, and one obstruction between each two free
# bands stands for it.
if {$corner eq [lindex $abstract_corners 0]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set obstructions {}
    set bands [fill_free_bands]
    if {[llength $bands]} {
        foreach fill [$block getFills] {
            if {[[$fill getTechLayer] getName] eq $fill_free_layer} {
                odb::dbFill_destroy $fill
            }
        }
        append obstructions "    LAYER $fill_free_layer ;\n"
        foreach below [lrange $bands 0 end-1] above [lrange $bands 1 end] {
            append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
                [expr {double([$die xMin]) / $dbu}] [lindex $below 1] \
                [expr {double([$die xMax]) / $dbu}] [lindex $above 0]]
        }
    }
    set lef $::env(OUT_DIR)/$design_name.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set source [open $lef]
    set text [read $source]
    close $source
    if {$obstructions ne "" &&
        ![regsub {(\n  OBS\n.*?)(\n  END\n)} $text "\\1\n[string trimright $obstructions]\\2" text]} {
        error "$lef has no OBS section"
    }
    set sink [open $lef w]
    puts -nonewline $sink $text
    close $sink
}
