# ============================================================================
# flat_timing.tcl
# Flat timing of the top with the slices linked in
# ============================================================================

foreach name {CORNER PLATFORM_SETTINGS SRAM_MASTERS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC FLAT_SDC
              CLOCKS OMIT_LINES RESET_PINS WORK_DIR} {
    if {![info exists ::env($name)]} {
        error "flat-timing: environment variable $name is not set"
    }
}
foreach name {PLATFORM_SETTINGS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC FLAT_SDC} {
    if {![file exists $::env($name)]} {
        error "flat-timing: missing $::env($name)"
    }
}

set corner $::env(CORNER)
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set insertion_limit 5.1
set skew_limit 0.7

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The build's own macros stand in for the platform's.
source $::env(PLATFORM_SETTINGS)
set sram_masters $::env(SRAM_MASTERS)
read_liberty $cell_lib($corner)
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix($corner).lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tsf_top

set slices {}
foreach cell [get_cells -filter "ref_name == tsf_slice"] {
    lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
    error "flat-timing: [llength $slices] slice instances linked, 4 expected"
}

# The SDC's port budgets take the mean register arrival once the tree
# exists. A warning while reading it means a constraint was lost.
if {$propagated} {
    set ::clock_tree_built 1
}
proc read_checked_sdc {file} {
    tee -variable messages [list read_sdc $file]
    foreach line [split $messages "\n"] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} {
            error "flat-timing: reading the constraints gave: $line"
        }
    }
}

# Lines that bound a slice's own pins name points that the flat netlist does
# not keep. They are left out, and the flat SDC times the whole paths.
set source [open $::env(SDC)]
set kept {}
set omitted 0
foreach line [split [read $source] "\n"] {
    if {[string first $::env(OMIT_LINES) $line] >= 0} {
        incr omitted
        continue
    }
    lappend kept $line
}
close $source
file mkdir $::env(WORK_DIR)
set flat_sdc [file join $::env(WORK_DIR) flat_${corner}.sdc]
set sink [open $flat_sdc w]
puts $sink [join $kept "\n"]
close $sink
puts "flat-timing $corner: $omitted lines naming $::env(OMIT_LINES) left out of $::env(SDC)"
read_checked_sdc $flat_sdc
read_checked_sdc $::env(FLAT_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# Only tie cells and drivers of nets that reach no input (spare cells,
# unread ports) may lack parasitics.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ } $line] || [string trim $line] eq ""} {
        continue
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        error "flat-timing: unread line of the annotation report: $line"
    }
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell ne "" && [get_property $cell ref_name] in [list [lindex $tie_high_cell 0] [lindex $tie_low_cell 0]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        if {[incr missing] <= 5} {
            puts "flat-timing $corner: no parasitics on the net of $name"
        }
    }
}
if {$missing} {
    puts "flat-timing $corner: $missing loaded nets without parasitics"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Before the clock tree, hold is not yet repaired and the placement
# estimate leaves some nets out, so both are only reported.
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set failed [expr {$setup_wns < 0 || ($propagated && ($hold_wns < 0 || $missing > 0))}]
puts [format "flat-timing %s: setup WNS %.3f ns, hold WNS %.3f ns%s" $corner $setup_wns $hold_wns \
    [expr {$propagated ? "" : " (hold not judged)"}]]

# ----------------------------------------------------------------------------
# Raw reset into the slices
# ----------------------------------------------------------------------------

# Recovery and removal from the rst_n port to the reset pins of each slice's
# synchronizer, under the bounds of the SDC and the flat SDC
proc path_slack {kind pins} {
    set paths [find_timing_paths -from [get_ports rst_n] -to $pins -path_delay $kind \
        -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            return ""
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

foreach slice $slices {
    set pins [get_pins -quiet $slice/$::env(RESET_PINS)]
    if {[llength $pins] == 0} {
        error "flat-timing: no pin of $slice matches $::env(RESET_PINS)"
    }
    set recovery [path_slack max $pins]
    set removal [path_slack min $pins]
    if {$recovery eq "" || $removal eq ""} {
        error "flat-timing: no timed path from rst_n to $slice/$::env(RESET_PINS)"
    }
    puts [format "flat-timing %s: reset into %s, %d pins, recovery slack %.3f ns, removal slack %.3f ns" \
        $corner $slice [llength $pins] $recovery $removal]
    if {$recovery < 0 || $removal < 0} {
        set failed 1
    }
}

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# The timer keeps an arrival at a hierarchical pin only where the net has a
# node there. Otherwise the earliest load of the slice's clk net stands in.
proc slice_pin_arrival {slice} {
    set pin [get_pins $slice/clk]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        return $arrival
    }
    set inside {}
    foreach load [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"] {
        if {![get_property $load is_hierarchical] && [string match $slice/* [get_full_name $load]]} {
            lappend inside [get_property $load arrival_max_rise]
        }
    }
    if {![llength $inside]} {
        error "flat-timing: no clock arrival at $slice/clk"
    }
    return [tcl::mathfunc::min {*}$inside]
}

# Every register and SRAM clock pin of the core clock at both levels. Skew is
# the spread of the late arrivals, so the early and late derates do not
# count into it.
if {$propagated} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
            continue
        }
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "flat-timing: no clock arrival at $name"
        }
        set group [lindex [split $name /] 0]
        if {$group ni $slices} {
            set group top
        }
        dict lappend arrivals $group [list $arrival $name]
    }
    set all [lsort -real -index 0 [concat {*}[dict values $arrivals]]]
    if {[llength $all] == 0} {
        error "flat-timing: clk reaches no register"
    }

    lassign [lindex $all 0] earliest earliest_pin
    lassign [lindex $all end] insertion insertion_pin
    set skew [expr {$insertion - $earliest}]
    puts [format "flat-timing %s: insertion %.3f ns at %s (limit %.1f)" $corner $insertion $insertion_pin $insertion_limit]
    puts [format "flat-timing %s: skew %.3f ns over %d clock pins, earliest %.3f ns at %s (limit %.1f)" \
        $corner $skew [llength $all] $earliest $earliest_pin $skew_limit]

    puts [format "flat-timing %s: %-8s %6s %9s %9s %9s" $corner level pins earliest latest slice_pin]
    foreach group [concat top $slices] {
        set sorted [lsort -real -index 0 [dict get $arrivals $group]]
        set pin_arrival -
        if {$group ne "top"} {
            set pin_arrival [format %.3f [slice_pin_arrival $group]]
        }
        puts [format "flat-timing %s: %-8s %6d %9.3f %9.3f %9s" $corner $group [llength $sorted] \
            [lindex $sorted 0 0] [lindex $sorted end 0] $pin_arrival]
    }

    # The SRAM clock pins may be advanced against the registers that take
    # their read data, so the registers' own spread and each pin's advance
    # are shown beside the skew. The advance is the mean arrival of the
    # registers on the port's DOUT nets less the pin's own arrival.
    set register_times {}
    set sram_pins {}
    foreach entry $all {
        lassign $entry arrival name
        set cell [get_cells -of_objects [get_pins $name]]
        if {[string match RM_IHPSG13_* [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend sram_pins $entry
        } else {
            lappend register_times $arrival
        }
    }
    if {[llength $register_times]} {
        set register_spread [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
        puts [format "flat-timing %s: registers alone spread %.3f ns over %d clock pins" \
            $corner $register_spread [llength $register_times]]
    }
    foreach entry $sram_pins {
        lassign $entry arrival name
        set port [string index [lindex [split $name /] end] 0]
        set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
        set capture {}
        foreach out [get_pins -quiet $cell/${port}_DOUT*] {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
                set load_cell [get_full_name [get_cells -of_objects $load]]
                foreach clock_pin [get_pins -quiet $load_cell/CLK] {
                    set time [get_property $clock_pin arrival_max_rise]
                    if {[string is double -strict $time]} {
                        lappend capture $time
                    }
                }
            }
        }
        if {![llength $capture]} {
            error "flat-timing: no register takes the read data of $name"
        }
        set total 0.0
        foreach time $capture {
            set total [expr {$total + $time}]
        }
        set mean [expr {$total / [llength $capture]}]
        puts [format "flat-timing %s: sram %-34s arrival %.3f ns, advance %.3f ns over %d registers" \
            $corner $name $arrival [expr {$mean - $arrival}] [llength $capture]]
    }

    if {$insertion > $insertion_limit || $skew > $skew_limit} {
        set failed 1
    }
} else {
    puts "flat-timing $corner: ideal clocks, so insertion, skew and slice pin arrival are not measured"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set mode [expr {$propagated ? "propagated clocks" : "ideal clocks"}]
if {$failed} {
    puts "flat-timing $corner: FAIL ($mode)"
    exit 1
}
puts "flat-timing $corner: PASS ($mode)"
