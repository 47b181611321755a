# ============================================================================
# tsf_slice_160.bist.sdc
# Slice constraints, memory BIST at core speed, 160 MHz grade
# ============================================================================

source [file join [file dirname [info script]] tsf_slice_160.func.sdc]

# ----------------------------------------------------------------------------
# BIST enable
# ----------------------------------------------------------------------------

# The BIST controller holds bist_en high for a whole run, and the slice's
# BIST stage holds its own enable registers with it. The SRAMs then take
# their BIST ports and every functional access is blocked.
set_case_analysis 1 [get_ports bist_en]
set_case_analysis 1 [get_pins {u_bist.enable_in$*/Q u_bist.mem_bist_en$*/Q u_bist.enable_after$*/Q}]
