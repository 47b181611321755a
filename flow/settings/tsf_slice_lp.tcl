# ============================================================================
# tsf_slice_lp.tcl
# Layout settings of the slice, low-power build
# ============================================================================

# The low-power build keeps release 1.0's outline, pins, grid and scan, so it
# starts from the release's settings and changes only what its power needs.
source [file join [file dirname [info script]] tsf_slice.tcl]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 1.0's core height, fixed at RTL freeze, in um. The width follows
# from east_column as before.
set frozen_core_height  1345.68

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# No chain ends on a spare flop, so that the next slice's scan inputs never
# carry a constant that the top's timer would merge into one signal.
set scan_end_on_spare   0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder hangs spare_5_3_flop on a leaf 333 um from its buffer, and
# sign-off read that pin between 127 and 147 ps at the typical corner from
# one layout to the next. Registers further than this from their leaf's
# driver (um) join a nearer leaf of the same root.
set clock_leaf_reach        200

# The registers behind one clock gate can lie 400 um apart, and sign-off
# read 214 ps on a leaf of such a gate. New leaves added beside the far
# registers after the tree spread the registers' clock over 0.4 ns, so the
# tree builder itself keeps each sink cluster within this span (um).
set cts_cluster_diameter    220

# Each leaf driver takes the smallest of these cells that keeps its sinks'
# slew within clock_leaf_slew (ns, slow corner, estimated wires). After
# routing most sinks read 0.65 of that estimate at the typical corner, but
# one buf_2 leaf read 0.111 ns against 0.113 ns, so the bound stays well
# under sign-off's 150 ps.
set clock_leaf_cells        {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

set clock_leaf_slew         0.12

# Bound on the register clock pins' slew on the final wires at the slow
# corner, in ns. On the same wires the typical corner reads 0.51 to 0.65 of
# it, so the bound stands for 137 ps at most.
set clock_pin_slew_limit    0.21

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# Repair buffers on paths with recover_buffer_slack (ns) of setup slack are
# taken out, and cells are then sized down while setup keeps
# recover_setup_margin (ns) on estimated wires. Routing took 0.25 ns off the
# estimate and metal fill up to 0.19 ns, which leaves about 0.2 ns in the
# flow and 0.4 ns at sign-off.
set recover_buffer_patterns {rebuffer*}
set recover_buffer_slack    1.0
set recover_power_share     100
set recover_setup_margin    0.5

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Route repair pads every end to route_hold_margin on extracted wires, so
# the clock tree stage repairs real misses only.
set tree_hold_margin        0.0

# SRAM inputs read hold 0.02 to 0.07 ns worse on extracted wires than on
# estimates, not 0.15 ns. The release's 0.25 ns left them at 0.33 ns after
# routing, against the 0.1 ns that they need.
set macro_hold_margin       0.15
