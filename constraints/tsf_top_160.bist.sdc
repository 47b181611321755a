# ============================================================================
# tsf_top_160.bist.sdc
# Top constraints, memory BIST at core speed, 160 MHz grade
# ============================================================================

source [file join [file dirname [info script]] tsf_top_160.func.sdc]

# ----------------------------------------------------------------------------
# BIST enable
# ----------------------------------------------------------------------------

# The BIST controller holds its enable register high for a whole run, so
# every SRAM takes its BIST ports
set_case_analysis 1 [get_pins {u_mbist.bist_en$*/Q}]
