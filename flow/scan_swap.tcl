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

    set twin [$db findMaster [dict get $twins $master_name]]
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan twin of $name has no pin $pin"
        }
        $iterm connect $net
    }
    [$inst findITerm SCE] connect $scan_enable_net
    incr swapped
}

puts "Scan swap: $swapped flops replaced, [llength $kept] kept out"
foreach name $kept {
    puts "  kept out: $name"
}
