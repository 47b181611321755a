# ============================================================================
# eco.tcl
# Metal-only patch of the released top on spare gates
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/detail.tcl

source $::env(FLOW_DIR)/settings/$::env(DESIGN)_eco1.tcl

read_corner_views $repair_corners
read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
read_constraints_checked
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

report_stage_timing released $repair_corners

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc eco_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    return $pin
}

# Spare cells and their tie nets are dont_touch, so that no repair takes
# them. A pin is moved with the mark lifted, and the mark is put back.
proc eco_move_pin {inst_name pin_name net_name} {
    set pin [eco_pin $inst_name $pin_name]
    set inst [$pin getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$pin getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $pin disconnect
        $old setDoNotTouch $old_held
    }
    set net [eco_net $net_name]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $pin connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

# A spare gate takes its new inputs and drives a new net.
proc eco_use_spare {inst_name output net_name moves} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        error "eco: spare $inst_name is not placed"
    }
    foreach move $moves {
        lassign $move pin_name input
        eco_move_pin $inst_name $pin_name $input
    }
    eco_move_pin $inst_name $output $net_name
    puts "ECO: $inst_name ([[$inst getMaster] getName]) drives $net_name"
}

proc eco_rewire {inst_name pin_name net_name} {
    set old [[eco_pin $inst_name $pin_name] getNet]
    eco_move_pin $inst_name $pin_name $net_name
    puts "ECO: $inst_name/$pin_name from [$old getName] to $net_name"
}

set cells_before [llength [$block getInsts]]
source $::env(ECO_EDITS)
if {[llength [$block getInsts]] != $cells_before} {
    stage_error eco "the edits changed the cell count"
}

# ----------------------------------------------------------------------------
# Areas of the change
# ----------------------------------------------------------------------------

# The cells of each changed net, widened by eco_fill_margin, bound an area
# whose metal fill is taken out and put back.
set margin [expr {round($eco_fill_margin * $dbu)}]
set areas {}
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stage_error eco "no net $name"
    }
    set x0 [[$block getDieArea] xMax]
    set y0 [[$block getDieArea] yMax]
    set x1 0
    set y1 0
    foreach pin [$net getITerms] {
        set box [[$pin getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend areas [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc in_areas {box areas} {
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}

set cleared 0
foreach fill [$block getFills] {
    if {[lsearch -exact $eco_fill_layers [[$fill getTechLayer] getName]] >= 0 && [in_areas [$fill getRect] $areas]} {
        odb::dbFill_destroy $fill
        incr cleared
    }
}
puts "ECO: [llength $eco_nets] nets change, $cleared metal fill shapes taken out around them"

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. The router also moves
# sound wires elsewhere (to make way, or onto moved tracks), so only the
# changed nets' routes are taken from this session: eco_splice.py puts them
# into the edited layout, and eco_finish.tcl checks them there.
foreach name $eco_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $::env(OUT_DIR)/6_eco_edited.def

set result [follow_edits -detailed -route_args "-output_drc $::env(OUT_DIR)/6_eco_route_drc.rpt -verbose 1"]
puts "ECO: routed, $result"
set markers [count_route_markers $::env(OUT_DIR)/6_eco_route_drc.rpt]
if {$markers} {
    stage_error routing "$markers markers left in $::env(OUT_DIR)/6_eco_route_drc.rpt"
}
write_def $::env(OUT_DIR)/6_eco_routed.def

set sink [open $::env(OUT_DIR)/6_eco_nets.txt w]
puts $sink [join $eco_nets "\n"]
close $sink
set sink [open $::env(OUT_DIR)/6_eco_areas.txt w]
puts $sink [join $areas "\n"]
close $sink
