# ============================================================================
# scan_swap.tcl
# Replaces each flop by its scan twin
# ============================================================================

# The twins have two more pins, which swapMaster refuses, so each flop is
# made anew under its own name with its old connections.

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
    error "port $scan_enable_port has no net"
}

set swapped 0
set captured 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    # A register that takes an SRAM's read data may get a scan flop of less
    # setup time, which has a set input as well. The register has no reset,
    # so its reset input is tied high, and the set input joins that net.
    set twin_name [dict get $twins $master_name]
    set capture 0
    if {[info exists scan_capture_patterns]} {
        foreach pattern $scan_capture_patterns {
            if {[string match $pattern $name]} {
                set twin_name $scan_capture_master
                set capture 1
            }
        }
    }
    set twin [$db findMaster $twin_name]
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan twin of $name has no pin $pin"
        }
        $iterm connect $net
    }
    [$inst findITerm SCE] connect $scan_enable_net
    if {$capture} {
        set reset_net [[$inst findITerm RESET_B] getNet]
        set tied 0
        if {$reset_net ne "NULL"} {
            foreach driver [$reset_net getITerms] {
                if {[$driver isOutputSignal] && [[$driver getInst] getMaster] eq [$db findMaster [lindex $tie_high_cell 0]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            error "read-data register $name has a reset that is not tied high"
        }
        [$inst findITerm SET_B] connect $reset_net
        incr captured
    }
    incr swapped
}

puts "Scan swap: $swapped flops replaced, $captured of them read-data registers, [llength $kept] kept out"
foreach name $kept {
    puts "  kept out: $name"
}
