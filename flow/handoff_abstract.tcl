# ============================================================================
# handoff_abstract.tcl
# LEF and one corner's timing view of the top
# ============================================================================

# The top's settings name no abstract corners, so the hand-off's list is set
# here, and its first corner writes the LEF. Settings that do name them win.
set abstract_corners $::env(ABSTRACT_CORNERS)
source $::env(FLOW_DIR)/abstract.tcl
