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

# Views of hardened blocks below this level, written by their abstract stage.
proc block_views {kind {corner slow}} {
    global hard_blocks
    set files {}
    if {![info exists hard_blocks]} {
        return $files
    }
    foreach block $hard_blocks {
        set dir $::env(BUILD_DIR)/$block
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
    global rc_script dont_use_cells derate
    if {![file exists $::env(SDC)]} {
        error "missing constraints: $::env(SDC)"
    }
    read_sdc $::env(SDC)
    source $rc_script
    set_dont_use $dont_use_cells
    set_timing_derate -late [expr {1.0 + $derate}]
    set_timing_derate -early [expr {1.0 - $derate}]
}

# Repair only: the macros' clock pins carry more hold uncertainty than the
# SDC gives, so that hold into a macro keeps macro_hold_margin and the rest
# hold_margin. The SDC that sign-off reads has no such line.
proc set_macro_hold_margin {} {
    global sdc_hold_uncertainty macro_hold_margin hold_margin
    if {![info exists macro_hold_margin]} {
        return
    }
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter {is_clock==1}]
        }
    }
    if {[llength $pins]} {
        set uncertainty [expr {$sdc_hold_uncertainty + $macro_hold_margin - $hold_margin}]
        set_clock_uncertainty -hold $uncertainty $pins
        puts [format "Repair: %d macro clock pins at %.3f ns of hold uncertainty" [llength $pins] $uncertainty]
    }
}
