# ============================================================================
# handoff_read.tcl
# Hand-off views read back into the timer
# ============================================================================

foreach name {FLOW_DIR PLATFORM_DIR PDK_ROOT LEVEL VIEWS CHECK CORNER CORNER_NAME} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
source $::env(FLOW_DIR)/settings/platform.tcl

set level   $::env(LEVEL)
set views   $::env(VIEWS)
set work    $views/work
set corner  $::env(CORNER)
set suffix  $::env(CORNER_NAME)
set blocks  [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
set first   [expr {[info exists ::env(FIRST)] && $::env(FIRST)}]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

proc result {view text} {
    puts "handoff: $::level $view: $text"
}

proc fail {view text} {
    result $view "FAIL, $text"
    exit 1
}

# Runs a step in the caller's frame and turns any error into the view's FAIL line
proc guard {view script} {
    if {[catch {uplevel 1 $script} message]} {
        fail $view [lindex [split [string trim $message] "\n"] 0]
    }
}

proc need {view path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail $view "missing $path"
    }
    return $path
}

# Warnings while reading constraints or parasitics mean that something was
# dropped, so any of them fails the view. The timer's own list of notes that
# may pass (TOLERATED_WARNINGS) is kept with the tools.
set tolerated [expr {[info exists ::env(TOLERATED_WARNINGS)] ? $::env(TOLERATED_WARNINGS) : {}}]

proc read_clean {view command} {
    guard $view {tee -variable messages $command}
    set notes {}
    foreach line [split $messages "\n"] {
        if {[regexp {^\[(WARNING|ERROR) (\S+)\]} $line -> kind code]} {
            if {$kind eq "WARNING" && $code in $::tolerated} {
                lappend notes $code
                continue
            }
            fail $view $line
        }
    }
    return $notes
}

proc cell_counts {} {
    set source [open [need counts $::work/${::level}_cells.txt]]
    set counts [dict create {*}[read $source]]
    close $source
    return $counts
}

# ----------------------------------------------------------------------------
# Design from the hand-off views
# ----------------------------------------------------------------------------

# The kit's views of the corner, the blocks' hand-off views and a netlist,
# linked. Every instance must find its LEF and its Liberty cell.
proc link_level {netlist} {
    global tech_lef cell_lef sram_dir sram_masters cell_lib sram_suffix corner suffix blocks views level
    set view [file tail $netlist]
    guard $view {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach master $sram_masters {
            read_lef $sram_dir/lef/$master.lef
        }
        foreach block $blocks {
            read_lef [need $block.lef $views/$block.lef]
        }
        read_liberty $cell_lib($corner)
        foreach master $sram_masters {
            read_liberty $sram_dir/lib/${master}_$sram_suffix($corner).lib
        }
        foreach block $blocks {
            read_liberty [need ${block}_$suffix.lib $views/${block}_$suffix.lib]
        }
        read_verilog [need $view $netlist]
        link_design $level
    }
    set cells [get_cells *]
    set unmodelled 0
    set placed {}
    foreach cell $cells {
        set master [get_property $cell ref_name]
        if {[get_property $cell liberty_cell] eq ""} {
            incr unmodelled
        }
        if {$master in $blocks} {
            dict incr placed $master
        }
    }
    if {$unmodelled} {
        fail $view "$unmodelled instances have no Liberty cell"
    }
    foreach block $blocks {
        if {![dict exists $placed $block]} {
            fail $view "no instance of $block"
        }
    }
    return [list [llength $cells] $placed]
}

proc block_text {placed} {
    set parts {}
    dict for {block count} $placed {
        lappend parts "$count $block on $block.lef and ${block}_$::suffix.lib"
    }
    return [join $parts ", "]
}

proc read_functional_constraints {view} {
    set ::clock_tree_built 1
    read_clean $view [list read_sdc [need $::level.func.sdc $::views/$::level.func.sdc]]
    set_propagated_clock [all_clocks]
}

proc worst {kind} {
    set slack [worst_slack -$kind]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail $::view "no constrained $kind path"
    }
    return $slack
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

switch $::env(CHECK) {
    netlist {
        # The netlist without physical cells, in one mode at the corner
        set mode $::env(MODE)
        set netlist $views/$level.v
        lassign [link_level $netlist] count placed
        set counts [cell_counts]
        set logic [expr {[dict get $counts instances] - [dict get $counts physical]}]
        if {$count != $logic} {
            fail $level.v "$count cells linked, the database has $logic besides fill, decap and antennas"
        }
        if {$first} {
            set text "linked, $count cells as in the database"
            if {[dict size $placed]} {
                append text ", [block_text $placed]"
            }
            result $level.v $text
        }

        set view $level.$mode.sdc
        set ::clock_tree_built 1
        set notes [read_clean $view [list read_sdc [need $view $views/$view]]]
        set_propagated_clock [all_clocks]
        set setup [worst max]
        report_checks -path_delay max -group_path_count 1 -digits 3
        set text [format "read with %s.v, clocks %s, setup WNS %.3f ns at %s without wires" \
            $level [join [lsort [lmap clock [all_clocks] {get_name $clock}]] " "] $setup $corner]
        if {[llength $notes]} {
            append text ", tolerated warnings [join [lsort -unique $notes] {, }]"
        }
        result $view $text
    }

    layout {
        # The netlist with every cell, the functional constraints and the
        # corner's parasitics
        set netlist $views/${level}_physical.v
        lassign [link_level $netlist] count placed
        set counts [cell_counts]
        if {$count != [dict get $counts instances]} {
            fail ${level}_physical.v "$count cells linked, the database has [dict get $counts instances]"
        }
        if {$first} {
            result ${level}_physical.v "linked, $count cells as in the database,\
                [dict get $counts physical] of them fill, decap and antennas"
        }

        set view ${level}_$suffix.spef
        read_functional_constraints $view
        read_clean $view [list read_spef [need $view $views/$view]]

        # Only tie cells and drivers of nets that reach no input may lack
        # parasitics.
        tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
        set missing 0
        set example {}
        foreach line [split $annotation "\n"] {
            if {[regexp {^Found \d+ } $line] || [string trim $line] eq ""} {
                continue
            }
            set name [string trim $line]
            set driver [get_pins -quiet $name]
            if {$driver ne ""} {
                set master [get_property [get_cells -of_objects $driver] ref_name]
                if {$master in [list [lindex $tie_high_cell 0] [lindex $tie_low_cell 0]]} {
                    continue
                }
            } else {
                set driver [get_ports -quiet $name]
            }
            if {$driver eq ""} {
                fail $view "unread line of the annotation report: $line"
            }
            set net [get_nets -quiet -of_objects $driver]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                incr missing
                set example $name
            }
        }
        if {$missing} {
            fail $view "$missing loaded nets without parasitics, such as the net of $example"
        }

        set setup [worst max]
        set hold [worst min]
        report_checks -path_delay max -group_path_count 1 -digits 3
        set text [format "every loaded net annotated, setup WNS %.3f ns, hold WNS %.3f ns" $setup $hold]
        if {[dict size $placed]} {
            append text ", with [block_text $placed]"
        }
        result $view $text
    }

    views {
        # The level's own LEF and Liberty around a netlist that holds the
        # level as one cell
        set view ${level}_$suffix.lib
        guard $view {
            read_lef $tech_lef
            read_lef [need $level.lef $views/$level.lef]
            read_liberty [need $view $views/$view]
            read_verilog [need wrapper $work/${level}_wrapper.v]
            link_design ${level}_wrapper
        }
        set block [get_cells u_block]
        if {[get_property $block liberty_cell] eq ""} {
            fail $view "$level has no Liberty cell"
        }
        set master [[ord::get_db] findMaster $level]
        set signals 0
        set supplies 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] in {POWER GROUND}} {
                incr supplies
            } else {
                incr signals
            }
        }
        set pins [get_pins u_block/*]
        foreach pin $pins {
            if {[get_property $pin lib_pin_name] eq ""} {
                fail $view "$level.lef has the pin [get_full_name $pin], which the Liberty lacks"
            }
        }
        set library [get_name [get_property [get_property $block liberty_cell] library]]
        set modelled [llength [get_lib_pins $library/$level/*]]
        if {[llength $pins] != $signals || $modelled != $signals} {
            fail $view "$signals signal pins in $level.lef, [llength $pins] linked, $modelled in the Liberty"
        }
        read_clean $view [list read_sdc [need wrapper $work/${level}_wrapper.sdc]]
        set setup [worst max]
        report_checks -path_delay max -group_path_count 1 -digits 3
        result $view [format "%d pins as in %s.lef, worst port slack %.3f ns with no outside delay" \
            $signals $level $setup]
        if {$first} {
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            result $level.lef [format "%.2f x %.2f um, %d signal and %d supply pins, linked with the Liberty views" \
                [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
                $signals $supplies]
        }
    }

    default {
        error "unknown check $::env(CHECK)"
    }
}
