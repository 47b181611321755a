# ============================================================================
# tsf_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/tsf_slice.limits.toml"
design  = "designs/tsf_slice.json"
