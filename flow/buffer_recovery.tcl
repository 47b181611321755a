# ============================================================================
# buffer_recovery.tcl
# Repair buffers taken out of paths with slack
# ============================================================================

# Sourced by the clock tree stage after setup repair, with
# recover_buffer_patterns and recover_buffer_slack (ns) set. A buffer whose
# name matches a pattern goes out when every path through it has at least
# that much setup slack, over the repair corners, and its driver can take
# its loads within the fanout limit. A buffer on a port's net stays, since
# repair can rename a port buffer after the pattern. Repair then restores
# the design rules and setup.

set block [ord::get_db_block]

proc buffer_pins {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    return [list $input $output]
}

# A buffer behind a register or macro output, or ahead of a macro pin,
# stays. Without it the register was upsized to drive the loads, which costs
# more at its clock pin than the buffer did, and repair buffered the macro's
# pins again.
proc next_to_macro_or_register {in_net out_net} {
    foreach iterm [$in_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && ([$master isBlock] || [$master findMTerm CLK] ne "NULL")} {
            return 1
        }
    }
    foreach iterm [$out_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set candidates {}
set taken_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $recover_buffer_patterns {
        if {[string match $pattern $name]} {
            set matched 1
            break
        }
    }
    if {!$matched || [$inst isDoNotTouch]} {
        continue
    }
    if {![get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} {
        continue
    }
    lassign [buffer_pins $inst] input output
    if {$input eq "NULL" || $output eq "NULL"} {
        continue
    }
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [$out_net getSigType] eq "CLOCK" ||
        [$in_net getSigType] eq "CLOCK" || [llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]} {
        continue
    }

    # One buffer a net per pass, so that the fanout count below holds.
    if {[dict exists $taken_nets [$in_net getName]] || [dict exists $taken_nets [$out_net getName]]} {
        continue
    }
    if {[next_to_macro_or_register $in_net $out_net]} {
        continue
    }
    if {[net_loads $in_net] - 1 + [net_loads $out_net] > $cell_max_fanout} {
        continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
    if {![string is double -strict $slack] || $slack < $recover_buffer_slack} {
        continue
    }
    lappend candidates $name
    dict set taken_nets [$in_net getName] 1
    dict set taken_nets [$out_net getName] 1
}

# ----------------------------------------------------------------------------
# Removal and repair
# ----------------------------------------------------------------------------

# remove_buffers with no instance strips every buffer, the clock tree too,
# so it runs only on a list that holds at least one.
puts "Buffer recovery: [llength $candidates] repair buffers with [format %.2f $recover_buffer_slack] ns\
    of setup slack or more"
if {[llength $candidates]} {
    remove_buffers {*}[get_cells $candidates]
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $setup_margin
}
