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
