# ============================================================================
# tsf_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/tsf_top.limits.toml"
design  = "designs/tsf_top.json"
