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
