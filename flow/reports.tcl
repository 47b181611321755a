# ============================================================================
# reports.tcl
# Timing and clock figures printed by every stage
# ============================================================================

# Earliest and latest clock arrival at register and macro clock pins, from
# report_clock_latency (derates included)
proc clock_insertion {corner} {
    tee -quiet -variable report [list report_clock_latency -scenes $corner -digits 3]
    set early {}
    set late {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high]} {
            lappend early $low
            lappend late $high
        }
    }
    if {[llength $late] == 0} {
        error "no clock latency read from report_clock_latency -scenes $corner"
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Earliest and latest of the late clock arrivals at register clock pins,
# clock gates left out, which is the spread that the skew across the
# hierarchy takes in
proc register_spread {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "no clock arrival at any register"
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Worst slew at a register clock pin over the loaded corners, and the pin.
# Macro clock pins are left out, as sign-off's clock check leaves them out.
proc worst_clock_pin_slew {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] 1
        }
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst_pin eq ""} {
        error "no slew read at any register clock pin"
    }
    return [list $worst $worst_pin]
}

# One line a corner: setup and hold WNS and TNS, and the clock's spread
proc report_stage_timing {stage corners {clocked 1}} {
    puts [format "%-8s %-6s %9s %9s %9s %9s %9s %9s" $stage corner setup_wns setup_tns hold_wns hold_tns \
        clock_min clock_max]
    set figures {}
    foreach corner $corners {
        set values [list [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        if {$clocked} {
            lappend values {*}[clock_insertion $corner]
        } else {
            lappend values 0 0
        }
        puts [format "%-8s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $stage $corner {*}$values]
        dict set figures $corner $values
    }
    return $figures
}

# Worst paths of each corner, for reading
proc write_path_report {file corners} {
    set sink [open $file w]
    close $sink
    foreach corner $corners {
        foreach kind {max min} {
            report_checks -path_delay $kind -scenes $corner -group_path_count 5 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
        }
    }
}

# Extracted wires, with each corner's capacitance scaled as the kit's rule
# spread gives it
proc read_extracted_parasitics {corners stem} {
    global rcx_rules rc_scale
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stem.spef
    set source [open $stem.spef]
    set text [read $source]
    close $source
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "$stem.spef does not give capacitance in PF"
    }
    foreach corner $corners {
        set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $rc_scale($corner) PF"] $text]
        set sink [open ${stem}_$corner.spef w]
        puts -nonewline $sink $scaled
        close $sink
        read_spef -corner $corner ${stem}_$corner.spef
    }
    file delete $stem.spef
}
