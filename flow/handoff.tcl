# ============================================================================
# handoff.tcl
# Netlists and corner parasitics of a final layout
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

foreach name {DATABASE CORNERS CORNER_NAMES COUNTS} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set out $::env(OUT_DIR)
set corners $::env(CORNERS)

read_corner_views $corners
read_db $::env(DATABASE)

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# The kit has no tap cells, so fill, decap and antenna diodes are the cells
# without logic.
set physical_cells [concat $fill_cells $decap_cells $antenna_cell]
set total 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    incr total
    if {[[$inst getMaster] getName] in $physical_cells} {
        incr physical
    }
}
set sink [open $::env(COUNTS) w]
puts $sink "instances $total"
puts $sink "physical  $physical"
close $sink
puts "Cells: $total, of which $physical fill, decap and antenna"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

write_verilog -remove_cells $physical_cells $out/$design_name.v
write_verilog -include_pwr_gnd $out/${design_name}_physical.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# File names carry the corner of the cell library.
read_extracted_parasitics $corners $out/$design_name
foreach corner $corners name $::env(CORNER_NAMES) {
    file rename -force $out/${design_name}_$corner.spef $out/${design_name}_$name.spef
}
