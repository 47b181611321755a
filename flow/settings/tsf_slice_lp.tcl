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

# Registers further than this from their leaf's driver (um) join a nearer
# leaf of the same root, so that no routed leaf wire nears the slew limit.
set clock_leaf_reach    200
