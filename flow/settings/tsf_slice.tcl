# ============================================================================
# tsf_slice.tcl
# Layout settings of the slice partition
# ============================================================================

set design_name         tsf_slice
set level               slice
set threads             4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cell area counts every flop at the size of its scan twin.
set core_utilization    0.52
set utilization_margin  0.01

# Margins from core to die, in um: bottom, top, left, right (rows and sites).
set core_space          {7.56 7.56 4.80 4.80}

# Logic column east of the macros, in um. It sets the slice's aspect, and the
# top (four slices in a row) must come out at 3:1:
#   top width  = 4 W + 3 x 30.24 channels + 2 x 40.32 end channels + 2 x 30.24
#   top height = H + 75.60 north strip + 120.96 south strip + 2 x 7.56 halos
#                + 2 x 30.24
# The slice's die is W = Wc + 9.60 and H = Hc + 15.12, with Hc = A / Wc and
# A = 808,455 um2 of cells and macros / 0.52 = 1,554,721 um2. A ratio of 3
# gives 4 Wc^2 - 591.6 Wc - 3 A = 0, so Wc = 1156.3 um and the column is
# 1156.3 - 784.48 (bank width) - 5.0 (halo) = 367 um. The core then snaps to
# 1156.80 x 1345.68 um, the slice to 1166.40 x 1360.80 um and the top to
# 4897.44 x 1632.96 um (3.00:1). The column follows the netlist: 10% more
# cell area makes the top about 0.1 squarer.
set east_column         367

# Core height fixed at RTL freeze, in um, so that a later netlist keeps the
# outline and the top's channels.
set frozen_core_height  1345.68

# Share of the free height that the search band takes; the fit band has the rest.
set search_band_share   0.50

# Macros from north to south: instance pattern and orientation. At R0 the
# pins face south.
set macro_stack {
    {u_bucket0  R0}
    {u_bucket1  MX}
    {u_bank0    R0}
    {u_bank1    MX}
}

# Halos in um: on the pin edge, and on the other three edges.
set halo_pin_edge       20.0
set halo_edge           5.0
set row_halo_x          $halo_edge
set row_halo_y          $halo_pin_edge
set row_min_width       0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_ns        Metal4
set pin_layer_ew        Metal3
set pins_north          {clu_data* clu_pend clu_valid clu_ready win_open win_row* win_pad* win_mark}
set pins_south          {seg_data* seg_valid seg_ready cfg_min_hits* cfg_tol_x* cfg_tol_t*
                         evt_stored evt_dropped evt_segment evt_window idle bist_* rst_n scan_en
                         test_mode}
set pins_west           {scan_in*}
set pins_east           {scan_out*}
set clock_port          clk

# Scan pins stand in the two bands, four in each, at this pitch in um.
set scan_pin_pitch      20.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net           VDD
set ground_net          VSS
set rail_width          0.44
set top_strap_layer     TopMetal1
set top_strap_width     6.0
set top_strap_pitch     60.48
set top_strap_offset    12.0
set macro_strap_layer   Metal5
set macro_strap_width   3.0
set macro_strap_pitch   25.0
set macro_strap_offset  4.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers       Metal1-Metal4
# Metal2 is held back for pin access. With no Metal5 for signals, Metal3
# keeps most of its tracks.
set route_adjustments   {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# Antenna repair on global routes keeps this margin below the ratios, in %.
set antenna_margin      20

# Decap covers at least this share of the free row area after repair.
set decap_share_min     0.60

# Metal fill follows the rules in tsf_slice_fill.json. The top joins the
# TopMetal1 straps from TopMetal2 along the north and south edges and across
# the slice in corridors, so no fill of fill_free_layer lies within
# fill_edge_band of either edge or in a corridor (first centre, pitch, width
# and count), all in um. Without the corridors the top fed each strap at its
# ends only, and its drop at full load reached 2.4%.
set fill_free_layer     TopMetal2
set fill_edge_band      40.0
set fill_corridors      {100.0 120.0 30.0 10}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains         8
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_enable_port    scan_en
set scan_exclude        {}
set scan_lockup_cell    {}
set scan_edge_root      {}
set sync_first_stage    {*sync*stage1*}
set scan_column_width   40.0

# No chain ends on a spare flop, whose tied data pin would give the next
# slice's scan inputs one constant, which the top's timer refuses.
set scan_end_on_spare   0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each cluster holds a scan flop and these gates, with tied inputs. Every flop
# lies within spare_reach um of a cluster, and the grid's half-diagonal is
# spare_grid_share of it, which leaves room for clusters moved off macros.
set spare_flop          sg13g2_sdfrbp_1
set spare_gates         {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_1}
set spare_reach         120.0
set spare_grid_share    0.8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Target density of global placement. At 0.62 the east column's logic
# overflowed the global router's vertical capacity on Metal2 and Metal4.
set place_density       0.56
set derate              0.05
set setup_uncertainty   0.22
set wns_target          -0.36

# Every port gets its own buffer of this cell.
set port_buffer_cell    sg13g2_buf_2

# No cell stands in a strip east of the even bank, over its height and 70 um
# below its pin edge, where the global router found its pin escapes and the
# column's vertical traffic over the adjusted capacity of Metal2. Entries:
# macro pattern, width and depth in um.
set macro_corner_blockages {
    {u_bank0  85.0  70.0}
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Repairs look at both corners. The tree's leaves drive at most the library's
# fanout limit, and buffers of 4 and up keep its stages short. Its insertion
# (slow corner, from the clk pin to every register and SRAM clock pin) must
# stay under the limit, in ns.
set repair_corners      {slow fast}
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_insertion_limit 1.8

# Unbounded, the builder spent 0.68 ns of skew on timing, which took most of
# the 0.7 ns that the whole hierarchy may spread. It may spend up to
# cts_max_skew, and aims at cts_max_slew on the clock pins, both in ns. The
# builder's bound counts the tree alone, and routing adds to it, so the
# registers' spread is held to half the hierarchy's limit after the tree.
set cts_max_skew        0.15
set cts_max_slew        0.2
set cts_spread_limit    0.35

# The builder hung u_search.s3_x[3] on a leaf of the compare gate whose wire
# spans 500 x 330 um, and sign-off read 160 ps of slew on its clock pin at
# the typical corner, over 150 ps. Registers further than this from their
# leaf's driver (um) join a nearer leaf of the same root.
set clock_leaf_reach    200

# Slack kept in hand by repair, in ns. After routing, hold must keep 0.1 ns
# into the SRAMs, which IHP's SRAM models need to pass at sign-off, and 0.03
# elsewhere. Global-route estimates read hold at the fast corner better than
# extraction does, by up to 0.05 ns at registers and 0.15 ns at the SRAMs'
# inputs, so repair aims that much higher. The SDC's own hold uncertainty is
# repeated here, since repair gives the macros' pins a larger one.
set setup_margin        0.1
set hold_margin         0.08
set macro_hold_margin   0.25
set sdc_hold_uncertainty 0.05

# After routing, a repair round on extracted wires runs while setup or hold
# at any corner is under its floor, in ns, up to this many rounds, and
# repairs hold to route_hold_margin. Sign-off read a scan path's hold at the
# fast corner 0.06 ns worse than the flow did, so the margin covers that.
set route_setup_floor   0.05
set route_hold_floor    0.1
set route_hold_margin   0.12
set route_repair_rounds 2

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set abstract_corners    {slow fast typ}
