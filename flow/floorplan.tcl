# ============================================================================
# floorplan.tcl
# Die, macros, scan flops, rows, grid and pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_physical_views
read_timing_views slow
read_verilog $::env(NETLIST)
link_design $design_name
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

# Flops count at the size of their scan twins, since the swap comes later.
set std_area 0.0
set macro_area 0.0
set twins [dict create {*}$scan_twin]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $twins $name]} {
        set master [$db findMaster [dict get $twins $name]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
    }
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2" $std_area $macro_area]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set site_master NULL
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
lassign $core_space space_bottom space_top space_left space_right

source $::env(FLOW_DIR)/die_$level.tcl

set die_width [expr {$core_width + $space_left + $space_right}]
set die_height [expr {$core_height + $space_bottom + $space_top}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $space_left $space_bottom \
        [expr {$space_left + $core_width}] [expr {$space_bottom + $core_height}]]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
    $die_width $die_height $core_width $core_height]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach {layer offset pitch} $track_top {
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

# ----------------------------------------------------------------------------
# Macros, scan flops and rows
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width

# Hard blockages mark the halos for the placer as well as the legalizer.
set core_box [$block getCoreArea]
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max(round($x0 * $dbu), [$core_box xMin])}]
    set y0 [expr {max(round($y0 * $dbu), [$core_box yMin])}]
    set x1 [expr {min(round($x1 * $dbu), [$core_box xMax])}]
    set y1 [expr {min(round($y1 * $dbu), [$core_box yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Units with a fixed part of the floorplan stay in their regions.
set assigned {}
foreach unit $unit_regions {
    lassign $unit name patterns x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $assigned $inst_name] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $region addInst $inst
                dict set assigned $inst_name $name
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "region $name: no instance matches $patterns"
    }
    puts "Region $name: $count instances"
}

# ----------------------------------------------------------------------------
# Power grid and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pdn_$level.tcl
source $::env(FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db $::env(OUT_DIR)/2_floorplan.odb
write_def $::env(OUT_DIR)/2_floorplan.def
