# ============================================================================
# tsf_slice_512.tcl
# Layout settings of the slice, 512-entry derivative
# ============================================================================

# The derivative keeps release 1.0's arrangement, pins, grid and scan, so it
# starts from the release's settings and changes what the larger macros and
# the new outline need.
source [file join [file dirname [info script]] tsf_slice.tcl]

set sram_masters        {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Logic column east of the macros, in um, from the top's 3:1 arithmetic of
# release 1.0 (tsf_slice.tcl) with the derivative's first synthesis:
#   4 Wc^2 - 591.6 Wc - 3 A = 0,  A = (cells + macros) / 0.52
# The specification derives the figure.
set east_column         562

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
# leaf of the same root, so that no sink hangs on a long leaf wire.
set clock_leaf_reach    200

# Each SRAM clock pin listed here is driven from the tree ahead of the
# registers that capture its read data, by the advance given in ns. The
# 512-word macros give their read data about 1.3 ns later than the 256-word
# ones, which the period does not hold without it.
set sram_clock_advance {
    {u_bucket0.u_macro/A_CLK  0.35}
    {u_bucket0.u_macro/B_CLK  0.35}
    {u_bucket1.u_macro/A_CLK  0.35}
    {u_bucket1.u_macro/B_CLK  0.35}
    {u_bank0.u_macro/A_CLK    0.20}
    {u_bank1.u_macro/A_CLK    0.20}
}
set sram_advance_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set macro_hold_margin   0.15
set setup_margin        0.3
