# ============================================================================
# tsf_top_160.tcl
# Layout settings of the top level, 160 MHz grade
# ============================================================================

# The grade keeps release 1.0's outline, pins, taps, clock trunk and H, so it
# starts from the release's settings and changes only what the faster clock
# needs.
source [file join [file dirname [info script]] tsf_top.tcl]

# ----------------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------------

# The grade's slice views stand in the grade's own build folder.
set hard_block_dirs     {tsf_slice tsf_slice_160}
