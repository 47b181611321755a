# ============================================================================
# eco_picture.tcl
# Picture of the patched area and its new routes
# ============================================================================

source $::env(FLOW_DIR)/settings/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN).tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach block $hard_blocks {
    read_lef $::env(BUILD_DIR)/$block/$block.lef
}
# The DEF holds the routes of the changed nets alone.
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bounds of the cells on the changed nets that match AREA_NETS
set source [open $::env(NETS)]
set names [split [string trim [read $source]] "\n"]
close $source
set x0 [[$block getDieArea] xMax]
set y0 [[$block getDieArea] yMax]
set x1 0
set y1 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map [list "\\" ""] $name]]
    }
    if {$net eq "NULL"} {
        error "eco picture: no net $name"
    }
    if {![string match $::env(AREA_NETS) [$net getName]]} {
        continue
    }
    foreach pin [$net getITerms] {
        set box [[$pin getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {40 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PNG)
