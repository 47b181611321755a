# ============================================================================
# tsf_top.bist.sdc
# Top constraints, memory BIST at core speed
# ============================================================================

source [file join [file dirname [info script]] tsf_top.func.sdc]

# ----------------------------------------------------------------------------
# BIST enable
# ----------------------------------------------------------------------------

# The BIST controller holds its enable register high for a whole run, so
# every SRAM takes its BIST ports
set_case_analysis 1 [get_pins {u_mbist.bist_en$*/Q}]
