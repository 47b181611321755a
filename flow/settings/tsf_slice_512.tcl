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
# A = (532,419 um2 of cells + 601,505 um2 of macros) / 0.52 = 2,180,623 um2,
# and 4 Wc^2 - 591.6 Wc - 3 A = 0 gives Wc = 1354.9 um, so the column is
# 1354.9 - 784.48 - 5.0 = 565 um.
set east_column         565

# Core height fixed at the derivative's RTL freeze, in um.
set frozen_core_height  1610.28

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# The top's TopMetal2 corridors keep release 1.0's pitch over the taller
# slice, up to its north edge band.
set fill_corridors      {100.0 120.0 30.0 13}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Registers that take an SRAM's read data get the scan flop whose setup is
# least at the tree's slews: sg13g2_sdfbbp_1 needs 0.21 to 0.26 ns at the
# slow corner against 0.32 to 0.34 ns for sg13g2_sdfrbpq_1, in the same
# footprint. Its set input is tied high with the unused reset.
set scan_capture_master   sg13g2_sdfbbp_1
set scan_capture_patterns {u_bucket*.a_dout_q* u_bucket*.b_dout_q* u_bank*.dout_q*}

# No chain ends on a spare flop, so that the next slice's scan inputs never
# carry a constant that the top's timer would merge into one signal.
set scan_end_on_spare   0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Registers further than this from their leaf's driver (um) join a nearer
# leaf of the same root, so that no sink hangs on a long leaf wire.
set clock_leaf_reach    200

# The compare stage's registers behind one clock gate spread over the search
# band, and sign-off read 167.5 ps on u_search.s3_score[34] at the typical
# corner, over 150 ps. The tree builder keeps each sink cluster within this
# span (um), as in the low-power slice.
set cts_cluster_diameter 220

# Each SRAM clock pin listed here is driven from the tree ahead of the
# registers that capture its read data, by the advance given in ns. The
# 512-word macros give their read data about 1.3 ns later than the 256-word
# ones, which the period does not hold without it. Each amount is the read
# slack that the pin lacked on the first tree with the faster capture flops,
# plus 0.1 ns for routing. Port A of a bucket carries the BIST's reads. Port
# B of the buckets is the earliest clock pin of the whole design, and at
# 0.40 ns it took the flat skew to 0.739 ns at the slow corner, over the
# 0.7 ns limit, while its reads kept 0.16 to 0.26 ns of slack at sign-off.
set sram_clock_advance {
    {u_bucket0.u_macro/A_CLK  0.35}
    {u_bucket0.u_macro/B_CLK  0.32}
    {u_bucket1.u_macro/A_CLK  0.32}
    {u_bucket1.u_macro/B_CLK  0.32}
    {u_bank0.u_macro/A_CLK    0.20}
    {u_bank1.u_macro/A_CLK    0.18}
}
set sram_advance_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# The taps lie about 0.2 ns apart, so a second buffer in front of the one
# at the pin gives the steps between them. The six pins share the few nets
# above their leaves, whose fanout is bound, so three levels are offered.
set sram_advance_levels 3
set sram_advance_chains {
    {sg13g2_buf_1 sg13g2_buf_4}
    {sg13g2_buf_2 sg13g2_buf_4}
    {sg13g2_buf_4 sg13g2_buf_4}
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set macro_hold_margin   0.15
set setup_margin        0.3
