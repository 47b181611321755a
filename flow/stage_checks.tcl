# ============================================================================
# stage_checks.tcl
# Faults that stop a layout stage
# ============================================================================

# Each check raises an error that names the stage and the fault, so the make
# target fails. A report line that no pattern here reads is a fault as well.

proc stage_error {what message} {
    error "stage check, $what: $message"
}

proc report_lines {text} {
    set lines {}
    foreach line [split $text "\n"] {
        if {[string trim $line] ne ""} {
            lappend lines $line
        }
    }
    return $lines
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reading the SDC prints nothing when every name matches, so any message
# (a name not found, an exception with an empty list) stops the stage.
proc read_constraints_checked {} {
    tee -variable messages {read_constraints}
    set lines [report_lines $messages]
    if {[llength $lines]} {
        stage_error constraints "[llength $lines] messages while reading $::env(SDC), first: [lindex $lines 0]"
    }
    puts "Stage check: constraints read with no message"
}

# A data pin of a block whose view checks it against a clock is listed as
# unconstrained when its only start is an asynchronous port, even though a
# set_max_delay bounds it. It passes when every path to it, both edges and
# unconstrained ones included, ends at such a bound.
proc bounded_by_max_delay {name} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] != 1} {
        return 0
    }
    set ends [find_timing_paths -to $pins -path_delay max -unconstrained -group_path_count 100 -endpoint_path_count 100]
    if {[llength $ends] == 0} {
        return 0
    }
    foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_path_delay]} {
            return 0
        }
    }
    return 1
}

# check_setup lists each kind of gap under a heading line. Ports bounded by
# set_max_delay alone (the reset) have no input delay, which sign-off
# accepts, so only unclocked registers, unconstrained endpoints, loops and
# generated clocks are asked for. Once the port delays count from a
# reference pin, an input that drives nothing is listed as an unconstrained
# endpoint. It starts no path, so it is only noted.
proc check_constraint_cover {} {
    set block [ord::get_db_block]
    tee -variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    set groups {}
    set heading ""
    foreach line [report_lines $report] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.+?)\.?$} $line -> heading]} {
            dict set groups $heading {}
        } elseif {$heading ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
            dict lappend groups $heading [string trim $item]
        } else {
            stage_error constraints "unread line of check_setup: $line"
        }
    }
    set faults {}
    dict for {heading items} $groups {
        set kept {}
        foreach item $items {
            set port [$block findBTerm $item]
            if {[string match "*unconstrained endpoint*" $heading] && $port ne "NULL" &&
                [$port getIoType] eq "INPUT" &&
                ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
                puts "Stage check: input $item drives nothing"
            } elseif {[string match "*unconstrained endpoint*" $heading] && $port eq "NULL" &&
                      [bounded_by_max_delay $item]} {
                puts "Stage check: $item bounded by set_max_delay alone"
            } else {
                lappend kept $item
            }
        }
        if {[llength $kept] || [llength $items] == 0} {
            lappend faults "$heading: [llength $kept], such as [lrange $kept 0 3]"
        }
    }
    if {[llength $faults]} {
        stage_error constraints "check_setup finds [join $faults {; }]"
    }
    puts "Stage check: every endpoint constrained, every register clocked"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc check_legal_placement {report} {
    set block [ord::get_db_block]
    file delete -force $report
    if {[catch {check_placement -verbose -report_file_name $report} message]} {
        stage_error placement "check_placement: $message"
    }
    if {[file exists $report] && [file size $report] > 0} {
        set source [open $report]
        set lines [report_lines [read $source]]
        close $source
        stage_error placement "check_placement reports [llength $lines] lines in $report, first: [lindex $lines 0]"
    }

    # Macros: fixed, inside the core, on the manufacturing grid and apart.
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM FIXED LOCKED COVER}} {
            stage_error macros "$name is $status, not fixed"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            stage_error macros "$name lies outside the core"
        }
        if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
            stage_error macros "$name at ($x0, $y0) is off the $grid grid"
        }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                stage_error macros "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    puts "Stage check: placement legal, [llength $boxes] macros fixed, inside the core and apart"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc check_supplies {report_dir} {
    set block [ord::get_db_block]
    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend supplies $net
        }
    }
    if {[llength $supplies] == 0} {
        stage_error supplies "the design has no supply net"
    }

    # Every supply pin of every instance is on a supply net.
    set loose 0
    set example ""
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                incr loose
                if {$example eq ""} {
                    set example "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$loose} {
        stage_error supplies "$loose supply pins on no supply net, such as $example"
    }

    foreach net $supplies {
        set name [$net getName]
        set errors $report_dir/power_grid_$name.rpt
        file delete -force $errors
        if {[catch {check_power_grid -net $name -error_file $errors} message]} {
            stage_error supplies "check_power_grid -net $name: $message"
        }
        if {[file exists $errors] && [file size $errors] > 0} {
            stage_error supplies "check_power_grid -net $name wrote faults to $errors"
        }
    }
    puts "Stage check: [llength $supplies] supply nets joined, every supply pin connected"
}
