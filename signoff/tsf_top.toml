# ============================================================================
# tsf_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/tsf_top.limits.toml"
design  = "designs/tsf_top.json"

[files]
synth = "build/tsf_top/1_synth.v"
def   = "build/tsf_top/6_final.def"
gds   = "build/tsf_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsf_top.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tsf_top.bist.sdc"]

# ----------------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------------

[vars]
slice = "build/tsf_slice"

# Views written from the slice's layout, one session a corner
[[macro]]
name = "tsf_slice"
lef  = "$slice/tsf_slice.lef"
lib  = { slow = "$slice/tsf_slice_slow.lib", typical = "$slice/tsf_slice_typ.lib", fast = "$slice/tsf_slice_fast.lib" }
gds  = "$slice/6_final.gds"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan segments are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between the TAP's tck tree and the core or APB tree"

# Write data bits that no register field takes
[[allow]]
what   = "unread_input"
names  = ["pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[15]",
          "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
          "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "register bits that the APB map leaves unused, so the write data bits have no reader"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "trst_n"]
modes  = ["func", "bist"]
reason = "core, APB and TAP resets, each asserted asynchronously and released by a synchronizer of its own domain"

# Four-phase handshakes between the core and the APB bridge, and between the
# core's BIST controller and the TAP
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_regs.ack", "u_apb_regs.alive",
          "u_tap.bist_request", "u_mbist.u_request_sync.stage2",
          "u_mbist.status_valid", "u_tap.status_ack"]
reason = "handshake request and acknowledge flags, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_data"]
reason = "APB access held still for the core, which reads it after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_data", "u_apb_regs.error"]
reason = "core answer held still until the bridge has seen the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.status_snapshot"]
reason = "BIST status copy held still while the TAP loads it after the synchronized valid flag"
