# ============================================================================
# sram_report.tcl
# Clock advance and slacks at every SRAM clock pin
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl

# One corner, on the final database with the parasitics named in SPEF
# (sign-off's own, where they exist), in the mode of the SDC
set corner $::env(CORNER)
read_corner_views [list $corner]
read_db $::env(OUT_DIR)/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF)]} {
    error "missing parasitics: $::env(SPEF)"
}
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc clock_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at $pin"
    }
    return $arrival
}

# Worst setup (slack_max) or hold (slack_min) slack over a set of pins,
# with the pin that has it
proc worst_slack {pins {property slack_max}} {
    set worst 1e9
    set where none
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
            set where [lindex [split [get_full_name $pin] /] end]
        }
    }
    return [list $worst $where]
}

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set name [$inst getName]
    foreach port {A B} {
        set clock_pin [get_pins -quiet $name/${port}_CLK]
        if {$clock_pin eq ""} {
            continue
        }

        # Capture registers of the port's read data
        set arrivals {}
        set ends [get_fanout -from [get_pins $name/${port}_DOUT*] -endpoints_only -flat]
        foreach cell [get_cells -quiet -of_objects $ends] {
            foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
                lappend arrivals [clock_arrival [get_full_name $pin]]
            }
        }
        if {![llength $arrivals]} {
            error "no register captures $name/${port}_DOUT"
        }
        set registers [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set advance [expr {$registers - [clock_arrival $name/${port}_CLK]}]

        lassign [worst_slack [get_pins $name/${port}_DOUT*]] read
        set inputs {}
        foreach pin [get_pins $name/${port}_*] {
            if {[get_property $pin direction] eq "input" && ![string match *_CLK [get_full_name $pin]]} {
                lappend inputs $pin
            }
        }
        lassign [worst_slack $inputs] input input_pin
        set read_ends {}
        foreach cell [get_cells -quiet -of_objects $ends] {
            lappend read_ends {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
        }
        lassign [worst_slack $read_ends slack_min] read_hold
        lassign [worst_slack $inputs slack_min] input_hold input_hold_pin
        lappend rows [format "%-20s %-4s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s %s" $name $port $registers $advance \
            $read $input $read_hold $input_hold $input_pin $input_hold_pin]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set sink [open $::env(REPORT) w]
puts $sink "# $corner corner, [file tail $::env(SDC)], parasitics [file tail $::env(SPEF)], in ns"
puts $sink "# advance: mean clock of the read-data registers less the SRAM clock pin's"
puts $sink "# read and input: setup slack; read_hold: hold slack at the read-data registers' inputs"
puts $sink [format "%-20s %-4s %8s %8s %8s %8s %8s %8s  %s" macro port capture advance read input \
    read_hold input_hold "worst inputs (setup, hold)"]
foreach row $rows {
    puts $sink $row
}
close $sink
puts "SRAM report: [llength $rows] clock pins in $::env(REPORT)"
