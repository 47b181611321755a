# ============================================================================
# tsf_top_512.tcl
# Layout settings of the top level, 512-entry derivative
# ============================================================================

# The derivative's top keeps release 1.0's structure: slices in a row,
# strips, fences, pin edges and order, five taps a rail, trunk and H. Its
# outline follows from the derivative's slice.
source [file join [file dirname [info script]] tsf_top.tcl]

set sram_masters        {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set hard_block_dirs     {tsf_slice tsf_slice_512}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The slice's earliest clock pins are its advanced SRAM pins, up to 0.46 ns
# ahead of the registers that take their read data, so the middle of its
# timing view lies ahead of the middle of its registers. Aimed at that view,
# the first layout put the top's registers 0.3 ns ahead of the slices'
# (a flat spread of 0.51 ns). Aimed at the slices' registers with the whole
# 0.46 ns, the top's own spread of 0.4 ns took its latest registers 0.1 ns
# past the slices' latest, and the flat skew to 0.720 ns. The balance counts
# this part of the advance (ns), which keeps the top's latest registers at
# the slices' latest.
set block_sram_advance  0.20
