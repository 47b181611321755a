# ============================================================================
# handoff_read.tcl
# Hand-off constraints written, and views read back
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
# Constraint census
# ----------------------------------------------------------------------------

# Each call of these commands is split into single constraints, one for each
# object, side and edge, because the SDC writer merges and splits commands.
# The source constraints and the file written from them are compared so.
set census_commands {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path}
set census {}
set sourced {}

# Object handles and names as kind:name, with lists flattened
proc census_names {objects} {
    set names {}
    foreach item $objects {
        if {[llength $item] > 1} {
            lappend names {*}[census_names $item]
        } elseif {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
            set name [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
            lappend names [string tolower $type]:$name
        } else {
            set found {}
            foreach command {get_clocks get_ports get_pins get_cells} {
                set found [$command -quiet $item]
                if {[llength $found]} {
                    break
                }
            }
            if {[llength $found]} {
                lappend names {*}[census_names $found]
            } else {
                lappend names name:$item
            }
        }
    }
    return [lsort -unique $names]
}

proc census_parse {words} {
    set valued {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to
        -clock -reference_pin -name -period -waveform -comment}
    set options {}
    set flags {}
    set values {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in $valued} {
            dict lappend options $word [lindex $words [incr i]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } else {
            lappend values $word
        }
    }
    return [list $options [lsort -unique $flags] $values]
}

proc among {flags allowed} {
    return [lmap flag $flags {
        if {$flag ni $allowed} continue
        set flag
    }]
}

# The sides that a pair of flags selects: both when neither is given
proc either {flags first second} {
    set chosen [lmap flag [list $first $second] {
        if {$flag ni $flags} continue
        string range $flag 1 end
    }]
    return [expr {[llength $chosen] ? $chosen : [list [string range $first 1 end] [string range $second 1 end]]}]
}

proc census_ends {options side} {
    set ends {}
    foreach edge {"" rise_ fall_} {
        if {[dict exists $options -$edge$side]} {
            foreach name [census_names [dict get $options -$edge$side]] {
                lappend ends "-$edge$side $name"
            }
        }
    }
    return [expr {[llength $ends] ? $ends : [list "-$side *"]}]
}

proc census_add {command key value} {
    set words [lmap word $value {
        if {[string is double -strict $word]} {
            format %.6f $word
        } else {
            set word
        }
    }]
    dict set ::census $command [string trim $key] [join $words]
}

proc census_record {call op} {
    set command [namespace tail [lindex $call 0]]
    lassign [census_parse [lrange $call 1 end]] options flags values
    switch $command {
        create_clock {
            set sources [census_names $values]
            set name [expr {[dict exists $options -name] ? [lindex [dict get $options -name] 0] : [lindex $sources 0]}]
            census_add $command $name "[lindex [dict get $options -period] 0] $sources"
        }
        set_clock_uncertainty {
            set value [lindex $values 0]
            set edges [among $flags {-rise -fall}]
            foreach timing [either $flags -setup -hold] {
                if {[llength $values] > 1} {
                    foreach object [census_names [lrange $values 1 end]] {
                        census_add $command "$timing $object" $value
                    }
                    continue
                }
                foreach from [census_ends $options from] {
                    foreach to [census_ends $options to] {
                        census_add $command "$timing $edges $from $to" $value
                    }
                }
            }
        }
        set_timing_derate {
            set types [string map {- {}} [among $flags {-cell_delay -net_delay -cell_check}]]
            if {![llength $types]} {
                set types {cell_delay net_delay}
            }
            set objects [census_names [lrange $values 1 end]]
            if {![llength $objects]} {
                set objects design
            }
            foreach timing [either $flags -early -late] {
                foreach type $types {
                    foreach edge [either $flags -rise -fall] {
                        foreach path [either $flags -clock -data] {
                            foreach object $objects {
                                census_add $command "$timing $type $edge $path $object" [lindex $values 0]
                            }
                        }
                    }
                }
            }
        }
        set_case_analysis {
            set value [string map {zero 0 one 1} [lindex $values 0]]
            foreach object [census_names [lrange $values 1 end]] {
                census_add $command $object $value
            }
        }
        set_input_delay -
        set_output_delay {
            set clock none
            if {[dict exists $options -clock]} {
                set clock [census_names [dict get $options -clock]]
            }
            if {"-clock_fall" in $flags} {
                append clock " fall"
            }
            set reference {}
            if {[dict exists $options -reference_pin]} {
                set reference [census_names [dict get $options -reference_pin]]
            }
            set latency [among $flags {-source_latency_included -network_latency_included}]
            foreach object [census_names [lrange $values 1 end]] {
                foreach side [either $flags -min -max] {
                    foreach edge [either $flags -rise -fall] {
                        census_add $command "$object $side $edge $clock" "[lindex $values 0] $reference $latency"
                    }
                }
            }
        }
        default {
            # Both sides or both edges are the same as neither
            set kept {}
            foreach {first second} {-setup -hold -rise -fall} {
                if {($first in $flags) != ($second in $flags)} {
                    lappend kept [expr {$first in $flags ? $first : $second}]
                }
            }
            lappend kept {*}[among $flags {-start -end -ignore_clock_latency -reset_path}]
            set through {}
            foreach option {-through -rise_through -fall_through} {
                if {[dict exists $options $option]} {
                    foreach group [dict get $options $option] {
                        lappend through "$option [join [census_names $group] ,]"
                    }
                }
            }
            foreach from [census_ends $options from] {
                foreach to [census_ends $options to] {
                    census_add $command [join [list {*}[lsort $kept] $from {*}$through $to]] $values
                }
            }
        }
    }
}

proc census_source {call op} {
    lappend ::sourced [lindex $call end]
}

# Reads constraints, takes the census of what they set and lists every file
# that they source
proc census_read {view path} {
    set ::census {}
    set ::sourced {}
    foreach command $::census_commands {
        trace add execution ::sta::$command enter census_record
    }
    trace add execution ::source enter census_source
    set notes [read_clean $view [list read_sdc $path]]
    trace remove execution ::source enter census_source
    foreach command $::census_commands {
        trace remove execution ::sta::$command enter census_record
    }
    return $notes
}

proc census_text {census} {
    set parts {}
    foreach command $::census_commands {
        if {[dict exists $census $command]} {
            lappend parts "[dict size [dict get $census $command]] $command"
        }
    }
    return [join $parts ", "]
}

proc census_compare {view original} {
    foreach command $::census_commands {
        set here [expr {[dict exists $::census $command] ? [dict get $::census $command] : {}}]
        set there [expr {[dict exists $original $command] ? [dict get $original $command] : {}}]
        set missing [lmap key [dict keys $there] {
            if {[dict exists $here $key]} continue
            set key
        }]
        set extra [lmap key [dict keys $here] {
            if {[dict exists $there $key]} continue
            set key
        }]
        if {[llength $missing] || [llength $extra]} {
            set example [expr {[llength $missing] ? "[lindex $missing 0] lost" : "[lindex $extra 0] added"}]
            fail $view "$command [dict size $here] where the source has [dict size $there] ($example)"
        }
        dict for {key value} $there {
            if {[dict get $here $key] ne $value} {
                fail $view "$command $key is [dict get $here $key] where the source gives $value"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Design from the hand-off views
# ----------------------------------------------------------------------------

# Liberty views of the corner, with the blocks' from the hand-off
proc read_libraries {} {
    global sram_dir sram_masters cell_lib sram_suffix corner suffix blocks views
    read_liberty $cell_lib($corner)
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_$sram_suffix($corner).lib
    }
    foreach block $blocks {
        read_liberty [need ${block}_$suffix.lib $views/${block}_$suffix.lib]
    }
}

# The kit's views of the corner, the blocks' hand-off views and a netlist,
# linked. Every instance must find its LEF and its Liberty cell.
proc link_level {netlist} {
    global tech_lef cell_lef sram_dir sram_masters blocks views level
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
        read_libraries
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
    read_clean $view [list read_sdc [need $::level.func.sdc $::views/$::level.func.sdc]]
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

        # The file is read as chip integration reads it, with nothing set
        # before it, and must source no other file.
        set view $level.$mode.sdc
        set notes [census_read $view [need $view $views/$view]]
        if {[llength $sourced]} {
            fail $view "sources [lindex $sourced 0], so the file is not self-contained"
        }
        set channel [open [need $view.census $work/$level.$mode.census]]
        set original {}
        foreach line [split [string trim [read $channel]] "\n"] {
            lassign $line command key value
            dict set original $command $key $value
        }
        close $channel
        census_compare $view $original
        set ideal [lmap clock [all_clocks] {
            if {[get_property $clock is_propagated]} continue
            get_name $clock
        }]
        if {[llength $ideal]} {
            fail $view "the clock [lindex $ideal 0] is not propagated"
        }

        set setup [worst max]
        report_checks -path_delay max -group_path_count 1 -digits 3
        set text [format "read with %s.v, clocks %s, setup WNS %.3f ns at %s without wires, %s as the source" \
            $level [join [lsort [lmap clock [all_clocks] {get_name $clock}]] " "] $setup $corner [census_text $census]]
        if {[llength $notes]} {
            append text ", tolerated warnings [join [lsort -unique $notes] {, }]"
        }
        result $view $text
    }

    constraints {
        # The mode's constraints as the timer takes them on the final
        # database with its parasitics, written as plain SDC. Helper calls
        # and sourced files are resolved here, so the file needs neither.
        # The database, unlike the netlist with every cell, holds no supply
        # nets, which would have no parasitics.
        set mode $::env(MODE)
        set source [need source $::env(SOURCE_SDC)]
        set database [need database $::env(DATABASE)]
        set view $level.$mode.sdc
        guard $view {
            read_libraries
            read_db $database
        }
        read_clean $view [list read_spef [need ${level}_$suffix.spef $views/${level}_$suffix.spef]]

        set ::clock_tree_built 1
        set notes [census_read $view $source]
        set_propagated_clock [all_clocks]
        file delete $views/$view
        guard $view {write_sdc -digits 6 $views/$view}
        need $view $views/$view

        set recorded $work/$level.$mode.census
        file delete $recorded
        set sink [open $recorded w]
        dict for {command entries} $census {
            dict for {key value} $entries {
                puts $sink [list $command $key $value]
            }
        }
        close $sink

        set references {}
        foreach command {set_input_delay set_output_delay} {
            if {[dict exists $census $command]} {
                foreach value [dict values [dict get $census $command]] {
                    lappend references {*}[lsearch -all -inline [lrange $value 1 end] pin:*]
                }
            }
        }
        set pins [llength [lsort -unique $references]]
        set resolved "no sourced file"
        if {[llength $sourced]} {
            set resolved "[join [lmap path $sourced {file tail $path}] { and }] resolved"
        }
        set text [format "written at %s from %s on %s with %s, port delays from %d reference pin%s, %s" \
            $corner [file tail $source] [file tail $database] $resolved $pins [expr {$pins == 1 ? "" : "s"}] \
            [census_text $census]]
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
