# ============================================================================
# detail.tcl
# Decap insertion and detailed routing shared by the routing stages
# ============================================================================

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

# Free row area is the rows less every placed cell. Decap goes into each gap
# that takes one; plain fill takes the rest at the finish.
proc row_area {} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    return $area
}

proc cell_area {masters} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[llength $masters] && [lsearch -exact $masters [$master getName]] < 0} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# The filler step fails on a gap that its cells cannot fill exactly, and it
# takes the widest cell first. The fill cells narrower than every decap cell
# therefore go in with the decap, and come out again at once.
proc insert_decap {} {
    global decap_cells fill_cells decap_share_min
    set block [ord::get_db_block]
    set db [ord::get_db]
    set free_area [expr {[row_area] - [cell_area {}]}]
    set decap_widths {}
    foreach name $decap_cells {
        lappend decap_widths [[$db findMaster $name] getWidth]
    }
    set narrowest [tcl::mathfunc::min {*}$decap_widths]
    set narrow_fill {}
    foreach name $fill_cells {
        if {[[$db findMaster $name] getWidth] < $narrowest} {
            lappend narrow_fill $name
        }
    }
    filler_placement -prefix DECAP_ [concat $decap_cells $narrow_fill]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $narrow_fill [[$inst getMaster] getName]] >= 0} {
            odb::dbInst_destroy $inst
        }
    }
    global_connect
    set decap_area [cell_area $decap_cells]
    set decap_share [expr {$decap_area / $free_area}]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    puts [format "Decap: %.0f um2 in %.0f um2 of free row area, a share of %.3f" \
        [expr {$decap_area / $dbu2}] [expr {$free_area / $dbu2}] $decap_share]
    if {$decap_share < $decap_share_min} {
        stage_error decap [format "decap covers %.3f of the free row area, under %.2f" $decap_share \
            $decap_share_min]
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router's report lists each marker under a "violation type" line.
proc count_route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set source [open $report]
    set lines [report_lines [read $source]]
    close $source
    set markers 0
    foreach line $lines {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
        } elseif {![regexp {^\s*(srcs:|bbox\s*=|cell|net|pin|obs|layer|comment)} $line]} {
            stage_error routing "unread line in $report: $line"
        }
    }
    return $markers
}

# Signal nets named by the markers of a router report, and those of every
# cell within reach (um) of a marker, so that the router finds other ways
# past the same pins
proc marker_signal_nets {report reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set source [open $report]
    set text [read $source]
    close $source
    set candidates {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        lappend candidates [$block findNet $name]
    }
    set number {(-?[0-9.]+)}
    foreach {match x0 y0 x1 y1} [regexp -all -inline \
        "bbox = \\($number, $number\\) - \\($number, $number\\)" $text] {
        set box [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
            [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMax] < [lindex $box 0] || [$cell xMin] > [lindex $box 2] ||
                [$cell yMax] < [lindex $box 1] || [$cell yMin] > [lindex $box 3]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                lappend candidates [$iterm getNet]
            }
        }
    }
    set nets {}
    foreach net $candidates {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

# Routes every net that has no wires yet, and stops the stage on a marker or
# an antenna fault. Reports go beside the stage's database.
proc route_in_detail {stem} {
    set drc_report ${stem}_drc.rpt
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    set markers [count_route_markers $drc_report]
    puts "Detailed route: $markers markers left"

    # A few markers left between a signal and its neighbour can end the
    # router's passes. The signal nets that they name, and those of the cells
    # around them, lose their wires and are routed again, once or twice,
    # before the stage gives up.
    for {set retry 1} {$markers && $retry <= 2} {incr retry} {
        set nets [marker_signal_nets $drc_report [expr {2.0 * $retry}]]
        if {![llength $nets]} {
            break
        }
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        file delete -force $drc_report
        detailed_route -output_drc $drc_report -verbose 1
        set markers [count_route_markers $drc_report]
        puts "Detailed route: [llength $nets] nets routed again, $markers markers left"
    }
    if {$markers} {
        stage_error routing "$markers markers left in $drc_report"
    }

    set antennas [check_antennas -report_file ${stem}_antenna.rpt]
    if {$antennas} {
        stage_error antennas "$antennas nets break the antenna rules"
    }
}
