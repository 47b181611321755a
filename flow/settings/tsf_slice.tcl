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

# Logic column east of the macros, in um.
set east_column         300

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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.62
set derate              0.05
set setup_uncertainty   0.22
set wns_target          -0.36

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set abstract_corners    {slow fast typ}
