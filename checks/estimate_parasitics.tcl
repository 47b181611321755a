# ============================================================================
# estimate_parasitics.tcl
# Placement estimate of a level's wires as SPEF
# ============================================================================

foreach name {PLATFORM_SETTINGS SRAM_MASTERS LAYOUT_DB SPEF} {
    if {![info exists ::env($name)]} {
        error "estimate: environment variable $name is not set"
    }
}
if {![file exists $::env(LAYOUT_DB)]} {
    error "estimate: missing $::env(LAYOUT_DB)"
}

# The build's own macros stand in for the platform's.
source $::env(PLATFORM_SETTINGS)
set sram_masters $::env(SRAM_MASTERS)
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix(slow).lib
}
read_db $::env(LAYOUT_DB)
source $rc_script

# One estimate serves both corners.
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)]} {
    error "estimate: no SPEF written to $::env(SPEF)"
}
