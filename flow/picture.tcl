# ============================================================================
# picture.tcl
# Small PNG of a layout stage from its DEF
# ============================================================================

source $::env(FLOW_DIR)/settings/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN).tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
if {[info exists hard_blocks]} {
    foreach block $hard_blocks {
        set dir $block
        if {[info exists hard_block_dirs] && [dict exists $hard_block_dirs $block]} {
            set dir [dict get $hard_block_dirs $block]
        }
        read_lef $::env(BUILD_DIR)/$dir/$block.lef
    }
}
read_def $::env(DEF)

set options {}
foreach group {Power Ground} {
    lappend options -display_option [list Nets/$group $::env(PICTURE_POWER)]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PNG)
