# ============================================================================
# tsf_slice_160.tcl
# Layout settings of the slice, 160 MHz grade
# ============================================================================

# The grade keeps release 1.0's outline, pins, grid and scan, so it starts
# from the release's settings and changes only what the faster clock needs.
source [file join [file dirname [info script]] tsf_slice.tcl]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Bucket SRAM clock pins are taken off their leaf of the register tree and
# driven from the leaf buffer's input net through a buffer of their own, so
# that they are clocked ahead of the registers that capture their read data.
# Each entry gives the pin and the wanted advance against the mean clock of
# those registers, in ns. The buffer is the cell of sram_advance_cells whose
# advance comes nearest, and the stage prints the advance that it reached.
# Port B carries the search's reads and port A the BIST's. The tree alone
# left port A of u_bucket0 0.16 ns late and its read 0.02 ns short after
# routing, so both ports are listed.
set sram_clock_advance {
    {u_bucket0.u_macro/A_CLK  0.30}
    {u_bucket0.u_macro/B_CLK  0.25}
    {u_bucket1.u_macro/A_CLK  0.30}
    {u_bucket1.u_macro/B_CLK  0.30}
}
set sram_advance_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 1.0's core height, fixed at RTL freeze, in um. The width follows
# from east_column as before.
set frozen_core_height  1345.68

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# No chain ends on a spare flop. In the first placement of the grade three
# chains did, and the next slice's scan inputs then carried one constant,
# which the top's timer reads as one signal and refuses.
set scan_end_on_spare   0
