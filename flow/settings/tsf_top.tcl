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
set end_channel         39.84
set block_halo          5.0
set row_halo_x          $block_channel
set row_halo_y          $block_halo
set row_min_width       20.0

# Strips: cells whose names match go north, the rest south. A strip is sized
# for its cells at this utilization, and never below its least height in um.
set north_strip_cells   {u_distributor*}
set strip_utilization   0.50

# Unit fences: name, instance patterns, strip and place. A place is the
# corner, the west end, the centre or a slice, whose width the fence takes.
# The first match counts. A * stands on each side of an index, since the
# brackets carry escapes in the database.
set unit_fences {
    {clock_entry  {u_core_clock_mux.* u_apb_clock_mux.*}                south  corner}
    {control      {u_apb_bridge.* u_apb_regs.* u_tap.* u_mbist.* u_*_reset_sync.*}
                                                                        south  west}
    {merger       {u_merger.*}                                          south  centre}
    {sector0      {u_distributor.g_sector*0*.u_stage.*}                 north  u_slice0}
    {sector1      {u_distributor.g_sector*1*.u_stage.*}                 north  u_slice1}
    {sector2      {u_distributor.g_sector*2*.u_stage.*}                 north  u_slice2}
    {sector3      {u_distributor.g_sector*3*.u_stage.*}                 north  u_slice3}
}
set fence_utilization   0.50
set clock_entry_width   40.32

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
set ring_width          12.0
set ring_spacing        3.0
set ring_offset         2.0
set strip_strap_width   6.0
set strip_strap_pitch   60.48
set strip_strap_offset  12.0
set joint_width         12.0
set joint_spacing       3.0
set joint_inset         -8.0
set joint_pitch         30.0
set corridor_width      8.0
# A VDD and a VSS TopMetal1 strap in each channel between slices
set channel_strap_width   6.0
set channel_strap_spacing 3.0
set taps_south          3
set taps_north          2
set tap_length          20.0
# Gap between an inner rail's tap stub and the cut ends of the outer ring,
# and the distance between the centres of a VDD and a VSS tap, in um
set tap_spacing         5.0
set tap_pair_spacing    30.0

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
set scan_hop_exclude    {*sync*}
set scan_column_width   40.0
# Chains run through the north strip first and back through the south strip.
set scan_split_at_blocks 1
# The slice's final netlist gives the length of its chains, which the top's
# segments even out.
set scan_block_netlist  6_final.v

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spare clusters, each with a scan flop, on a grid over the core. Every flop
# lies within spare_reach um of a cluster, and the grid's half-diagonal is
# spare_grid_share of it. Nodes over the slices move to the strips.
set spare_flop          sg13g2_sdfrbp_1
set spare_gates         {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_1}
set spare_reach         120.0
set spare_grid_share    0.8
set spare_clock_pin     u_core_clock_mux.u_cell/X

# High-fanout nets whose buffer trees are rebuilt by strip and column: name,
# source kind (port or pin), source, and form (star or chain). The reset
# input runs to the far slice within its bound as a chain.
set split_trees {
    {scan_enable  port  scan_en                       star}
    {reset_input  port  rst_n                         chain}
    {core_reset   pin   u_core_reset_sync.u_bypass/X  star}
}
set split_tree_cell     sg13g2_buf_8
# Longest unbuffered wire, in um, so that long nets get evenly spaced buffers
set max_wire_length     800

set place_density       0.62
set derate              0.05
set setup_uncertainty   0.22
set wns_target          -0.36

# ----------------------------------------------------------------------------
# Clock trunk and trees
# ----------------------------------------------------------------------------

# The core clock leaves the test clock mux, runs east along the south strip
# to the middle of the slice pins and splits into a balanced H to the four
# slice clock pins. Trunk buffers stand at most trunk_spacing um apart, and
# the trunk routes on the layers given. The insertion from the clk pin to
# each slice pin (slow corner) and the spread of the four are held to the
# limits, in ns.
set clock_source_pin    u_core_clock_mux.u_cell/X
set clock_block_pin     clk
set trunk_cell          sg13g2_buf_16
set tap_cell            sg13g2_buf_8
set trunk_spacing       500.0
set trunk_layers        Metal4-Metal5
set trunk_insertion_limit 3.0
set trunk_spread_limit  0.05

# The west half of the H runs through the busier part of the south strip and
# came 35 ps late once routed. Its centre therefore lies this far east of
# the middle of the slice pins, in um (west is negative).
set h_centre_shift      -80.0

# The APB clock and the test clock get trees of their own, each from a root
# buffer that the balance treats as a tap.
set other_clock_pins    {u_apb_clock_mux.u_cell/X}
set other_clock_ports   {tck}
# Functional and test inputs of the test clock muxes
set clock_mux_inputs    {A0 A1}

# Top registers are balanced to the slices' registers: a tap whose mean
# arrival is early by more than the tolerance, in ns, gets delay cells. Each
# cell is given with its delay at the slow corner, largest first. Plain
# buffers scale with the corners as the trunk does, where delay gates come
# relatively later at the fast corner.
set balance_cells       {sg13g2_buf_2 0.12}
set balance_tolerance   0.06
set balance_rounds      40
# Routed and extracted, the top's registers come later against the slices'
# than the trial global route shows. Aimed this early, in ns, they stay within
# the slices' own spread at the slow corner and near its middle at the fast.
set balance_early       0.10

# In shift every tree runs on tck, and a delay cell ahead of each register
# input between functional clocks covers what the trees differ by.
set crossing_pad_cell   sg13g2_dlygate4sd2_1

# Repairs look at both corners. Below each tap the builder may spend skew
# up to cts_max_skew, and aims at cts_max_slew on register clock pins at
# the slow corner, both in ns. Sign-off allows 150 ps of slew at typical.
set repair_corners      {slow fast}
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew        0.15
set cts_max_slew        0.2

# Slack kept in hand by repair, in ns, and the SDC's own hold uncertainty.
# Paths into the slices keep more hold slack, since the slices' views leave
# out some of their inner clock spread.
set setup_margin        0.1
set hold_margin         0.05
set macro_hold_margin   0.1
set sdc_hold_uncertainty 0.05

# After routing, a repair round on extracted wires runs while setup or hold
# at any corner is under its floor, in ns, up to this many rounds, and
# repairs hold to route_hold_margin. Sign-off read a scan path's hold at the
# fast corner 0.06 ns worse than the flow did, so the margin covers that.
set route_setup_floor   0.05
set route_hold_floor    0.08
set route_hold_margin   0.1
set route_repair_rounds 2

# ----------------------------------------------------------------------------
# Routing, antennas and decap
# ----------------------------------------------------------------------------

set antenna_margin      20
set decap_share_min     0.60

# Metal fill follows the rules in tsf_top_fill.json, over the whole die.

