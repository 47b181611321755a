# ============================================================================
# netlist_sdf.tcl
# Extracted delays of the top and slices for simulation
# ============================================================================

foreach name {CORNER PLATFORM_SETTINGS SRAM_MASTERS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDF} {
    if {![info exists ::env($name)]} {
        error "bist-tap-sdf: environment variable $name is not set"
    }
}
foreach name {PLATFORM_SETTINGS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
    if {![file exists $::env($name)]} {
        error "bist-tap-sdf: missing $::env($name)"
    }
}

set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The build's own macros stand in for the platform's.
source $::env(PLATFORM_SETTINGS)
set sram_masters $::env(SRAM_MASTERS)
read_liberty $cell_lib($corner)
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix($corner).lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tsf_top

set slices {}
foreach cell [get_cells -filter "ref_name == tsf_slice"] {
    lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
    error "bist-tap-sdf: [llength $slices] slice instances linked, 4 expected"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

# The timer leaves out the arcs from set and reset pins and from tied
# inputs. They are computed for the file, so that a reset reaches the
# registers with its real delay.
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF)
puts "bist-tap-sdf $corner: wrote $::env(SDF) for tsf_top and [join $slices {, }]"
