# ============================================================================
# tsf_slice_160.tcl
# Layout settings of the slice, 160 MHz grade
# ============================================================================

# The grade keeps release 1.0's outline, pins, grid and scan, so it starts
# from the release's settings and changes only what the faster clock needs.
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

# No chain ends on a spare flop. In the first placement of the grade three
# chains did, and the next slice's scan inputs then carried one constant,
# which the top's timer reads as one signal and refuses.
set scan_end_on_spare   0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder put a spare cluster's flop on a leaf 320 um from its
# buffer, and the routed wire gave that pin 160 ps of slew at the typical
# corner, over sign-off's 150 ps. Registers further than this from their
# leaf's driver (um) join a nearer leaf of the same root.
set clock_leaf_reach    200

# Each SRAM clock pin listed here is taken off its leaf of the register tree
# and driven from the leaf buffer's input net, or the net above, through a
# buffer of its own, so that it is clocked ahead of the registers that
# capture its read data. Each entry gives the pin and the wanted advance
# against the mean clock of those registers, in ns. The buffer and tap whose
# advance comes nearest are kept, and the stage prints what they reached.
# Port B of a bucket carries the search's reads and port A the BIST's. The
# tree alone left port A of u_bucket0 0.16 ns late and its read 0.02 ns short
# after routing, so both ports are listed. The candidate banks' reads were
# then the slice's worst paths (0.07 ns) while their inputs had 0.46 ns, so
# they take a smaller advance.
#
# The search's reads come first, since the pins share the few nets above
# their leaves, whose fanout is bound, and a pin that finds no room stays on
# its leaf. A tap three levels up advanced port B of u_bucket1 by 0.67 ns in
# flat timing and took the flat skew to 0.79 ns, over the 0.7 ns limit, so
# no tap may advance a pin by more than 0.15 ns over the wanted value.
set sram_clock_advance {
    {u_bucket0.u_macro/B_CLK  0.25}
    {u_bucket1.u_macro/B_CLK  0.30}
    {u_bucket0.u_macro/A_CLK  0.30}
    {u_bucket1.u_macro/A_CLK  0.30}
    {u_bank0.u_macro/A_CLK    0.12}
    {u_bank1.u_macro/A_CLK    0.12}
}
set sram_advance_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_advance_levels 3
set sram_advance_excess 0.15

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold into the SRAMs is repaired to 0.15 ns over the SDC at the clock tree
# stage, not the release's 0.25 ns. On the routed database that margin came
# on top of the route stage's own, and two delay cells of 0.63 ns each then
# stood in the write data of the candidate banks, whose setup they took.
set macro_hold_margin   0.15

# Metal fill, which comes after the last repair, took up to 0.19 ns off the
# slow corner's paths of the first grade layout in the flow's extraction,
# so setup repair keeps 0.3 ns in hand.
set setup_margin        0.3
