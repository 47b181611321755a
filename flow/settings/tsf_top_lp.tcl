# ============================================================================
# tsf_top_lp.tcl
# Layout settings of the top level, low-power build
# ============================================================================

# The low-power build keeps release 1.0's outline, pins, taps, grid, clock
# trunk and H, so it starts from the release's settings.
source [file join [file dirname [info script]] tsf_top.tcl]

# ----------------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------------

# The low-power slice's views stand in the build's own folder.
set hard_block_dirs     {tsf_slice tsf_slice_lp}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The registers behind one clock gate can lie far apart: one join_window
# register sat 1,390 um from the leaf driver of its two neighbours, and
# sign-off read 166 ps of slew at its clock pin at the typical corner,
# against 150 ps. The tree builder keeps each sink cluster within this span
# (um), as in the low-power slice.
set cts_cluster_diameter    220
