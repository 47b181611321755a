# ============================================================================
# tsf_top.tcl
# Layout settings of the top level
# ============================================================================

set design_name         tsf_top
set level               top
set threads             4
set hard_blocks         {tsf_slice}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Margins from core to die, in um: bottom, top, left, right. The core ring
# lies in them.
set core_space          {30.24 30.24 30.24 30.24}

# Slices in a row from west to east, with plain channels between them and
# channels at both ends for the west pins and the scan returns, in um.
set block_pattern       u_slice
set block_count         4
set block_orientation   R0
set block_channel       30.24
set block_channel_limit 40.0
set end_channel         40.32
set block_halo          5.0
set row_halo_x          $block_channel
set row_halo_y          $block_halo
set row_min_width       20.0

# Strips: cells whose names match go north, the rest south. A strip is sized
# for its cells at this utilization, and never below its least height in um.
set north_strip_cells   {u_distributor*}
set strip_utilization   0.50

# Units held to their part of the south strip: name, instance patterns, and
# the west and east ends as shares of the core width. The first match counts.
# Only the clock entry is held. Most gates of the flat netlist carry no unit
# in their names, so a fence would part a unit from its logic.
set south_units {
    {clock_entry  {u_core_clock_mux* u_apb_clock_mux*}  0.00 0.02}
}

set north_strip_min     75.60
set south_strip_min     120.96

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_ns        Metal4
set pin_layer_ew        Metal3

# Each cluster group lies above the east column of its slice, where the
# slice's own cluster pins are.
set pin_groups_north {
    {clu0_* u_slice0}
    {clu1_* u_slice1}
    {clu2_* u_slice2}
    {clu3_* u_slice3}
}
set pins_south          {seg_*}
set south_pin_span      300.0
set pins_west           {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr
                         tck trst_n tms tdi tdo rst_n scan_in* scan_out* scan_en test_mode}
set west_pin_span       700.0
set clock_port          clk
set clock_pin_offset    60.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net           VDD
set ground_net          VSS
set rail_width          0.44
set ring_width          8.0
set ring_spacing        3.0
set ring_offset         4.0
set strip_strap_width   6.0
set strip_strap_pitch   60.48
set strip_strap_offset  12.0
set joint_width         8.0
set joint_spacing       3.0
set joint_inset         2.0
set joint_pitch         30.0
set taps_south          3
set taps_north          2
set tap_length          20.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers       Metal1-Metal5
# Metal2 is held back for pin access, and Metal3 in part.
set route_adjustments   {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains         8
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_enable_port    scan_en
set scan_exclude        {}
set scan_lockup_cell    sg13g2_dllrq_1
set scan_edge_root      tck
set sync_first_stage    {*sync*stage1*}
set scan_column_width   40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.62
set derate              0.05
set setup_uncertainty   0.22
set wns_target          -0.36
