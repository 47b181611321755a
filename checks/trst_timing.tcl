# ============================================================================
# trst_timing.tcl
# Release of trst_n timed as recovery and removal
# ============================================================================

foreach name {CORNER PLATFORM_SETTINGS TOP_NETLIST SDC CLOCK} {
    if {![info exists ::env($name)]} {
        error "trst-timing: environment variable $name is not set"
    }
}
foreach name {PLATFORM_SETTINGS TOP_NETLIST SDC} {
    if {![file exists $::env($name)]} {
        error "trst-timing: missing $::env($name)"
    }
}

set corner $::env(CORNER)
set clock_name $::env(CLOCK)
set label "trst-timing [file tail $::env(SDC)] $corner"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The netlist is timed from Liberty alone, so the slices are empty boxes and
# only the top's own registers count.
source $::env(PLATFORM_SETTINGS)
read_liberty $cell_lib($corner)
read_verilog $::env(TOP_NETLIST)
link_design tsf_top

tee -variable messages [list read_sdc $::env(SDC)]
foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        error "trst-timing: reading the constraints gave: $line"
    }
}

# ----------------------------------------------------------------------------
# Checks at the asynchronous pins
# ----------------------------------------------------------------------------

set async_pins {}
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}

# Unconstrained ends are asked for too, so that every register that the
# port clears is listed, whatever the constraints make of its path.
set failed 0
set reached {}
foreach {kind role} {max recovery min removal} {
    set ends [find_timing_paths -from [get_ports trst_n] -path_delay $kind -unconstrained \
        -group_path_count 100000 -endpoint_path_count 1]
    set worst [dict create rising "" falling ""]
    set faults 0
    foreach end $ends {
        set name [get_full_name [$end pin]]
        if {![dict exists $async_pins $name]} {
            continue
        }
        dict set reached $kind $name 1
        set clock [$end endpoint_clock]
        set clock_seen [expr {$clock eq "NULL" ? "no clock" : "clock [get_name $clock]"}]
        set slack [get_property $end slack]
        if {[$end is_unconstrained] || [$end is_path_delay] || ![$end is_check] || [$end check_role] ne $role
            || $clock eq "NULL" || [get_name $clock] ne $clock_name || ![string is double -strict $slack]} {
            set kind_seen [expr {[$end is_unconstrained] ? "unconstrained" : [$end is_path_delay] ? "a path delay" : [$end check_role]}]
            if {[incr faults] <= 5} {
                puts "$label: $name is $kind_seen with $clock_seen, not $role against $clock_name"
            }
            continue
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "v" ? "falling" : "rising"}]
        if {[dict get $worst $edge] eq "" || $slack < [dict get $worst $edge]} {
            dict set worst $edge $slack
        }
        if {$slack < 0} {
            if {[incr faults] <= 5} {
                puts [format "%s: %s %s slack %.3f ns" $label $name $role $slack]
            }
        }
    }
    set count [expr {[dict exists $reached $kind] ? [dict size [dict get $reached $kind]] : 0}]
    if {$count == 0} {
        puts "$label: trst_n reaches no asynchronous pin by a $kind path"
        set failed 1
        continue
    }
    foreach edge {rising falling} {
        set slack [dict get $worst $edge]
        if {$slack ne ""} {
            puts [format "%s: %s at the %s edge of %s, worst slack %.3f ns" $label $role $edge $clock_name $slack]
        }
    }
    puts "$label: $count asynchronous pins reached, $faults without a met $role check against $clock_name"
    if {$faults} {
        set failed 1
    }
}

# Both searches must list the same registers.
if {[dict exists $reached max] && [dict exists $reached min]
    && [lsort [dict keys [dict get $reached max]]] ne [lsort [dict keys [dict get $reached min]]]} {
    puts "$label: the recovery and removal searches reach different pins"
    set failed 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
    puts "$label: FAIL"
    exit 1
}
puts "$label: PASS"
