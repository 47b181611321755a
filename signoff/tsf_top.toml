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
# Bit 63 of every record is 0 (record types 0 and 1 only)
[[allow]]
what   = "constant_output"
names  = ["seg_tdata[63]"]
reason = "the record type is 0 or 1, so its upper bit is always 0"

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

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The decks' extra rules run on one core and outlast the run at this size.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

# The sustained workload, from its first cluster to its last end record
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Feed points: the five TopMetal2 taps of each rail on the core ring, three
# on the south edge and two on the north, at a sixth, a half and five sixths
# and at a quarter and three quarters of the die's width (um). They follow
# the die, whose width follows the slice's.
sources.VDD = [["TopMetal2", 816.08, 11.24], ["TopMetal2", 2448.24, 11.24], ["TopMetal2", 4080.40, 11.24],
               ["TopMetal2", 1224.12, 1621.72], ["TopMetal2", 3672.36, 1621.72]]
sources.VSS = [["TopMetal2", 816.08, 22.24], ["TopMetal2", 2448.24, 22.24], ["TopMetal2", 4080.40, 22.24],
               ["TopMetal2", 1224.12, 1610.72], ["TopMetal2", 3672.36, 1610.72]]
