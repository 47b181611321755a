# ============================================================================
# tsf_top_160.toml
# Sign-off configuration of the top level, 160 MHz grade
# ============================================================================

include = "signoff/tsf_top_160.limits.toml"
design  = "designs/tsf_top_160.json"

[vars]
top   = "build/tsf_top_160"
slice = "build/tsf_slice_160"

[files]
synth = "$top/1_synth.v"
def   = "$top/6_final.def"
gds   = "$top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsf_top_160.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsf_top_160.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tsf_top_160.bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# trst_n gets the TAP's input budget, so that its release is timed at the
# TAP's registers against tck.
[[timing.port]]
name     = ["trst_n"]
modes    = ["func", "bist"]
input_ns = [0.0, 22.0]

# ----------------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------------

# Views written from the grade's slice layout, one session a corner, and
# that layout's own sign-off run
[[macro]]
name = "tsf_slice"
lef  = "$slice/tsf_slice.lef"
lib  = { slow = "$slice/tsf_slice_slow.lib", typical = "$slice/tsf_slice_typ.lib", fast = "$slice/tsf_slice_fast.lib" }
gds  = "$slice/6_final.gds"
report = "build/signoff/tsf_slice_160/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan segments are swapped in after the floorplan and stitched after the first placement"

# The stitch puts the top's segment of each chain in front of slice 0, so
# that slice's scan inputs come from the top's last flops, not the ports.
# With scan_en low the slice never reads them, so both sides hold them at 0.
[[inserted]]
hold   = { "u_slice0/scan_in*" = 0 }
stage  = "layout"
reason = "slice 0 takes its scan inputs from the end of the top's chain segments, which the stitch adds after placement, and reads them only in shift"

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

# The slices take the raw core reset and synchronize it inside, each with a
# reset synchronizer of its own, which this search does not enter.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n"]
modes  = ["func", "bist"]
reason = "raw core reset into each slice, which releases it through its own reset synchronizer on the core clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "bist"]
reason = "core and APB resets, each asserted asynchronously and released by a synchronizer of its own domain"

# IEEE 1149.1 has the TAP leave reset on the first rising edge of tck, so
# trst_n clears the TAP's registers directly, and the constraints give the
# port a clock so that its release is timed at each of them.
[[crossing]]
scheme = "other"
from   = ["trst_n"]
modes  = ["func", "bist"]
reason = "TAP reset applied directly to the TAP's registers with no synchronizer, its release timed as recovery and removal to tck within the TAP's input budget"

# Four-phase handshakes between the core and the APB bridge, and between the
# core's BIST controller and the TAP
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_regs.ack", "u_apb_regs.alive",
          "u_tap.bist_request", "u_mbist.u_request_sync.stage2",
          "u_tap.status_request", "u_mbist.status_held"]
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
reason = "BIST status copy held still from the core's raising of status_held until the core sees the request low, and loaded by the TAP only while it sees status_held high"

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

# The rails are fed at the supply pins that the floorplan places on the
# TopMetal2 core ring, three on the south edge and two on the north, spread
# evenly over the die's width. With no sources listed, IR drop is taken
# from those pins, so the feed points follow the die.

# ----------------------------------------------------------------------------
# Checks inside the design
# ----------------------------------------------------------------------------

# The top's bench again, with its checks at the SRAM macro and counter-gate
# pins and of the BIST status copy built in. They reach inside the design,
# so they stay out of the design's own bench and count only outside a
# release.
[[extra_bench]]
top       = "tsf_tb"
files     = ["build/tsf_top_eco1/source/tb/tsf_tb.sv"]
defines   = ["TSF_INNER_CHECKS", 'CASE_DIR="build/tsf_top_eco1/source/tests/cases"']
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=reset_core", "+test=reset_apb", "+test=reset_tap",
             "+test=backpressure", "+test=enable", "+test=dense", "+test=bist", "+test=apb",
             "+test=late", "+test=straight", "+test=tap_update"]
