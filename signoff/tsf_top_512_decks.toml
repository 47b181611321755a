# ============================================================================
# tsf_top_512_decks.toml
# The derivative top's decks with the kit's extra rules, run apart
# ============================================================================

# The top's own configuration leaves the extra rules out, since they run on
# one core and outlast a sign-off run at this size. This configuration runs
# the decks alone with them, once on the final GDS:
#   signoff run signoff/tsf_top_512_decks.toml --only drc --out build/signoff/tsf_top_512.decks

include = "signoff/tsf_top_512.limits.toml"
design  = "designs/tsf_top_512.json"
patience = 6

[vars]
top   = "build/tsf_top_512"
slice = "build/tsf_slice_512"

[files]
synth = "$top/1_synth.v"
def   = "$top/6_final.def"
gds   = "$top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tsf_top.func.sdc"]

[[macro]]
name = "tsf_slice"
lef  = "$slice/tsf_slice.lef"
lib  = { slow = "$slice/tsf_slice_slow.lib", typical = "$slice/tsf_slice_typ.lib", fast = "$slice/tsf_slice_fast.lib" }
gds  = "$slice/6_final.gds"

[decks]
extra_rules = true
