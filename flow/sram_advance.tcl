# ============================================================================
# sram_advance.tcl
# Early clock for the SRAM read paths that need it
# ============================================================================

# Sourced by the clock tree stage, after the tree and before repair, with
# sram_clock_advance and sram_advance_cells set. Each listed SRAM clock pin
# leaves its leaf net and takes the clock from the leaf buffer's input net,
# or the net above that, through a buffer of its own. Of all taps and cells,
# the one whose advance comes nearest the wanted one is kept. Where
# sram_advance_excess is set, no tap may advance a pin by more than that
# over the wanted value, since the flat skew limit counts the SRAM clock
# pins. A pin with no tap that has room or keeps within the excess stays on
# its leaf, and the report shows it.

# Latest clock arrival at a pin, in ns
proc clock_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at $pin"
    }
    return $arrival
}

# Mean clock arrival of the registers that capture the read data of the
# port that clock pin serves (A_CLK reads A_DOUT, B_CLK reads B_DOUT)
proc capture_arrival {inst_name pin_name} {
    set port [string index $pin_name 0]
    set ends [get_fanout -from [get_pins $inst_name/${port}_DOUT*] -endpoints_only -flat]
    set arrivals {}
    foreach cell [get_cells -quiet -of_objects $ends] {
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
            lappend arrivals [clock_arrival [get_full_name $clock_pin]]
        }
    }
    if {![llength $arrivals]} {
        error "no register captures $inst_name/${port}_DOUT"
    }
    return [list [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# Worst setup slack of the port's read data, and of its inputs with the
# pin that has it
proc port_slacks {inst_name pin_name} {
    set port [string index $pin_name 0]
    set read 1e9
    foreach pin [get_pins $inst_name/${port}_DOUT*] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set read [expr {min($read, $slack)}]
        }
    }
    set input 1e9
    set worst_pin none
    foreach pin [get_pins $inst_name/${port}_*] {
        if {[get_property $pin direction] ne "input" || [string match *_CLK [get_full_name $pin]]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $input} {
            set input $slack
            set worst_pin [lindex [split [get_full_name $pin] /] end]
        }
    }
    return [list $read $input $worst_pin]
}

# Input net of the buffer that drives a net, or NULL where the driver is
# not a one-input buffer
proc net_above {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set inputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} {
                    lappend inputs $other
                }
            }
            if {[llength $inputs] == 1} {
                return [[lindex $inputs 0] getNet]
            }
        }
    }
    return NULL
}

set block [ord::get_db_block]
set db [ord::get_db]
set advance_report {}

foreach entry $sram_clock_advance {
    lassign $entry pin_path wanted
    lassign [split $pin_path /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        stage_error "clock advance" "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set leaf [$iterm getNet]
    if {$leaf eq "NULL"} {
        stage_error "clock advance" "$pin_path is not connected"
    }
    set leaf_name [$leaf getName]

    # Taps: the leaf buffer's input net and the ones above it, up to
    # sram_advance_levels (two unless set), where the buffer's load keeps the
    # net within the fanout limit
    set levels 2
    if {[info exists sram_advance_levels]} {
        set levels $sram_advance_levels
    }
    set taps {}
    set net $leaf
    for {set level 1} {$level <= $levels} {incr level} {
        set net [net_above $net]
        if {$net eq "NULL"} {
            break
        }
        if {[llength [$net getITerms]] - 1 < $cell_max_fanout} {
            lappend taps $net
        }
    }
    lassign [capture_arrival $inst_name $pin_name] registers_mean registers
    set before [expr {$registers_mean - [clock_arrival $pin_path]}]
    lassign [port_slacks $inst_name $pin_name] read_before input_before
    set best [list [expr {abs($before - $wanted)}] none none $before]
    if {![llength $taps]} {
        puts "Clock advance: $pin_path has no net above its leaf with room for one more load, and stays on its leaf"
        lassign [port_slacks $inst_name $pin_name] read input input_pin
        lappend advance_report [format "%-24s %-26s %-20s %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %-8s" $pin_path leaf \
            $leaf_name $wanted $before $before $read_before $read $input_before $input $input_pin]
        continue
    }

    # The buffer stands at the SRAM's pin and drives that pin alone.
    set name [string map {. _ / _} $pin_path]_advance
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $sram_advance_cells 0]] $name]
    set pin_box [$iterm getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm X] connect $output

    # A chain of two cells gives the steps between the taps: the first
    # stands beside the second, which drives the pin.
    set chains {}
    foreach cell $sram_advance_cells {
        lappend chains [list $cell]
    }
    set first NULL
    if {[info exists sram_advance_chains]} {
        set chains [concat $chains $sram_advance_chains]
        set first [odb::dbInst_create $block [$db findMaster [lindex $sram_advance_cells 0]] ${name}_first]
        $first setLocation [$pin_box xMin] [$pin_box yMin]
        $first setPlacementStatus PLACED
        set between [odb::dbNet_create $block ${name}_first_net]
        $between setSigType CLOCK
        [$first findITerm X] connect $between
    }

    foreach tap $taps {
        foreach chain $chains {
            [$buffer findITerm A] disconnect
            if {$first ne "NULL"} {
                [$first findITerm A] disconnect
            }
            if {[llength $chain] == 2} {
                $first swapMaster [$db findMaster [lindex $chain 0]]
                [$first findITerm A] connect $tap
                [$buffer findITerm A] connect $between
            } else {
                [$buffer findITerm A] connect $tap
            }
            $buffer swapMaster [$db findMaster [lindex $chain end]]
            estimate_parasitics -placement
            set advance [expr {$registers_mean - [clock_arrival $pin_path]}]
            lassign [port_slacks $inst_name $pin_name] read input
            puts [format "Clock advance: %s from %s through %s, %.3f ns, read slack %.3f, input slack %.3f" \
                $pin_path [$tap getName] [join $chain +] $advance $read $input]
            set miss [expr {abs($advance - $wanted)}]
            if {[info exists sram_advance_excess] && $advance > $wanted + $sram_advance_excess} {
                continue
            }
            if {$miss < [lindex $best 0]} {
                set best [list $miss $tap $chain $advance]
            }
        }
    }

    # Where the tree's own place of the pin comes nearest, the pin goes back
    # to its leaf.
    lassign $best miss tap chain advance
    [$buffer findITerm A] disconnect
    if {$first ne "NULL"} {
        [$first findITerm A] disconnect
    }
    if {$tap eq "none"} {
        $iterm disconnect
        $iterm connect $leaf
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set tap_name $leaf_name
        set cell leaf
    } else {
        $buffer swapMaster [$db findMaster [lindex $chain end]]
        if {[llength $chain] == 2} {
            $first swapMaster [$db findMaster [lindex $chain 0]]
            [$first findITerm A] connect $tap
            [$buffer findITerm A] connect $between
        } else {
            [$buffer findITerm A] connect $tap
        }
        set tap_name [$tap getName]
        set cell [join $chain +]
    }
    if {$first ne "NULL" && ($tap eq "none" || [llength $chain] == 1)} {
        odb::dbInst_destroy $first
        odb::dbNet_destroy $between
    }
    estimate_parasitics -placement
    set after [expr {$registers_mean - [clock_arrival $pin_path]}]
    lassign [port_slacks $inst_name $pin_name] read input input_pin
    lappend advance_report [format "%-24s %-26s %-20s %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %-8s" $pin_path $cell \
        $tap_name $wanted $before $after $read_before $read $input_before $input $input_pin]
}
global_connect

# Advance against the mean clock of the capture registers, and slacks
# before and after, in ns at the estimates of this stage
puts [format "%-24s %-26s %-20s %6s %6s %6s %6s %6s %6s %6s %-8s" "SRAM clock pin" buffer tap wanted before after \
    read0 read input0 input "worst in"]
foreach line $advance_report {
    puts $line
}
