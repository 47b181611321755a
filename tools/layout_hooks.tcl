# ============================================================================
# layout_hooks.tcl
# Layout tool commands outside OpenROAD's set
# ============================================================================

# Estimates that follow the kit's extraction rules rather than the
# platform's layer averages (laypnr's set_extraction_rules_file)
proc estimate_from_extraction_rules {rules} {
    set_extraction_rules_file $rules
}
