# ============================================================================
# load.tcl
# Settings, libraries and constraints for every stage
# ============================================================================

foreach name {FLOW_DIR DESIGN OUT_DIR PLATFORM_DIR PDK_ROOT} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}

source $::env(FLOW_DIR)/settings/platform.tcl
# Commands of the layout tool beyond OpenROAD's, reached through procs
if {[info exists ::env(TOOL_HOOKS)]} {
    source $::env(TOOL_HOOKS)
}
source $::env(FLOW_DIR)/settings/$::env(DESIGN).tcl
set_thread_count $threads
file mkdir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    global tech_lef cell_lef sram_dir sram_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    foreach lef [block_views lef] {
        read_lef $lef
    }
}

proc read_timing_views {corner} {
    global cell_lib sram_dir sram_masters sram_suffix
    read_liberty $cell_lib($corner)
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_$sram_suffix($corner).lib
    }
    foreach lib [block_views lib $corner] {
        read_liberty $lib
    }
}

# Several corners in one session, each with its own libraries
proc read_corner_views {corners} {
    global cell_lib sram_dir sram_masters sram_suffix
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        foreach master $sram_masters {
            read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix($corner).lib
        }
        foreach lib [block_views lib $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Build folder of a hardened block's views: the block's own name, unless
# hard_block_dirs names another
proc block_view_dir {block} {
    global hard_block_dirs
    if {[info exists hard_block_dirs] && [dict exists $hard_block_dirs $block]} {
        return [dict get $hard_block_dirs $block]
    }
    return $block
}

# Views of hardened blocks below this level, written by their abstract stage.
proc block_views {kind {corner slow}} {
    global hard_blocks
    set files {}
    if {![info exists hard_blocks]} {
        return $files
    }
    foreach block $hard_blocks {
        set dir $::env(BUILD_DIR)/[block_view_dir $block]
        if {$kind eq "lef"} {
            set path $dir/$block.lef
        } else {
            set path $dir/${block}_$corner.lib
        }
        if {![file exists $path]} {
            error "missing view of $block: $path"
        }
        lappend files $path
    }
    return $files
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc read_constraints {} {
    global rc_script rcx_rules repair_max_slew dont_use_cells derate
    if {![file exists $::env(SDC)]} {
        error "missing constraints: $::env(SDC)"
    }
    read_sdc $::env(SDC)
    # Estimates follow the extraction rules. The platform's layer averages
    # took long upper-layer wires at half the capacitance that extraction
    # finds, so repair left them weakly driven. Each is set once a session,
    # since the averages would replace the rules again.
    if {![info exists ::wire_rules_set]} {
        source $rc_script
        if {[info procs estimate_from_extraction_rules] eq ""} {
            error "no estimate_from_extraction_rules: the layout tool's hooks were not read"
        }
        estimate_from_extraction_rules $rcx_rules
        set ::wire_rules_set 1
    }
    # Repair keeps every slew under this bound at the slow corner, far below
    # the library's limit, so that no long net is left on a small driver.
    set_max_transition $repair_max_slew [current_design]
    set_dont_use $dont_use_cells
    set_timing_derate -late [expr {1.0 + $derate}]
    set_timing_derate -early [expr {1.0 - $derate}]
}

# Repair only: the macros' clock pins carry more hold uncertainty than the
# SDC gives, so that hold into a macro keeps macro_hold_margin and the rest
# hold_margin, or the margin that a stage repairs to. The SDC that sign-off
# reads has no such line.
proc set_macro_hold_margin {{margin ""}} {
    global sdc_hold_uncertainty macro_hold_margin hold_margin
    if {![info exists macro_hold_margin]} {
        return
    }
    if {$margin eq ""} {
        set margin $hold_margin
    }
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter {is_clock==1}]
        }
    }
    if {[llength $pins]} {
        set uncertainty [expr {$sdc_hold_uncertainty + $macro_hold_margin - $margin}]
        set_clock_uncertainty -hold $uncertainty $pins
        puts [format "Repair: %d macro clock pins at %.3f ns of hold uncertainty" [llength $pins] $uncertainty]
    }
}

# ----------------------------------------------------------------------------
# Fill bands
# ----------------------------------------------------------------------------

# Bands across the die, in um from its south edge, that the metal fill of
# fill_free_layer leaves free for the level above: both edge bands and the
# corridors. A level without fill_free_layer has none.
proc fill_free_bands {} {
    global fill_free_layer fill_edge_band fill_corridors
    if {![info exists fill_free_layer]} {
        return {}
    }
    set block [ord::get_db_block]
    set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
    set bands [list [list 0.0 $fill_edge_band] [list [expr {$height - $fill_edge_band}] $height]]
    lassign $fill_corridors first pitch width count
    for {set i 0} {$i < $count} {incr i} {
        set centre [expr {$first + $i * $pitch}]
        lappend bands [list [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
    }
    return [lsort -real -index 0 $bands]
}
