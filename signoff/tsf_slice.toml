# ============================================================================
# tsf_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/tsf_slice.limits.toml"
design  = "designs/tsf_slice.json"

# The die is over 1 mm2 with four SRAMs, so the decks and extraction take
# longer than the tools' own time-outs allow for a block.
patience = 2

# The layout folder can be pointed elsewhere for a trial run (-D layout=...).
[vars]
layout = "build/tsf_slice"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsf_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tsf_slice.bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The clock arrives from the last buffer of the top's tree.
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_8"

# Every port is a register at both ends, so each side takes half the period.
[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "core reset, asserted asynchronously and released by the slice's own synchronizer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["clu_data[10]", "clu_data[11]"]
reason = "top bits of the charge field, which no slice unit reads, while bits 9 to 0 carry the marker flags and window"

[[allow]]
what   = "constant_output"
names  = ["seg_data[60]", "seg_data[61]", "seg_data[63]"]
reason = "record bits that are 0 in every record a slice sends: the sector field, which the merger fills, and the upper type bit"

# ----------------------------------------------------------------------------
# Checks inside the design
# ----------------------------------------------------------------------------

# The slice's bench again, with its checks at the SRAM macro, counter-gate
# and slice pins and of the BIST status copy built in. They reach inside the
# design, so they stay out of the design's own bench and count only outside
# a release.
[[extra_bench]]
top       = "tsf_tb"
files     = [
    "rtl/tsf_top.sv",
    "rtl/tsf_distributor.sv",
    "rtl/tsf_sector_stage.sv",
    "rtl/tsf_merger.sv",
    "rtl/tsf_record_buffer.sv",
    "rtl/tsf_apb_bridge.sv",
    "rtl/tsf_apb_regs.sv",
    "rtl/tsf_event_counter.sv",
    "rtl/tsf_mbist.sv",
    "rtl/tsf_tap.sv",
    "rtl/tsf_sync.sv",
    "rtl/tsf_clock_mux.sv",
    "tb/tsf_tb.sv",
]
defines   = ["TSF_INNER_CHECKS"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=reset_core", "+test=reset_apb", "+test=reset_tap", "+test=backpressure",
             "+test=enable", "+test=dense", "+test=bist", "+test=apb", "+test=straight", "+test=tap_update"]

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

# The sustained workload, from its first cluster to its last end record
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# The top feeds each TopMetal1 strap at its north and south ends, where its
# macro grid joins them, so the drop is taken from those joints (3 um inside
# the die). The straps lie at a pitch of 60.48 um from the core's west edge;
# these points follow the die, and change with its height.
sources.VDD = [
    ["TopMetal1",    47.04,    3.00], ["TopMetal1",    47.04, 1357.80],
    ["TopMetal1",   107.52,    3.00], ["TopMetal1",   107.52, 1357.80],
    ["TopMetal1",   168.00,    3.00], ["TopMetal1",   168.00, 1357.80],
    ["TopMetal1",   228.48,    3.00], ["TopMetal1",   228.48, 1357.80],
    ["TopMetal1",   288.96,    3.00], ["TopMetal1",   288.96, 1357.80],
    ["TopMetal1",   349.44,    3.00], ["TopMetal1",   349.44, 1357.80],
    ["TopMetal1",   409.92,    3.00], ["TopMetal1",   409.92, 1357.80],
    ["TopMetal1",   470.40,    3.00], ["TopMetal1",   470.40, 1357.80],
    ["TopMetal1",   530.88,    3.00], ["TopMetal1",   530.88, 1357.80],
    ["TopMetal1",   591.36,    3.00], ["TopMetal1",   591.36, 1357.80],
    ["TopMetal1",   651.84,    3.00], ["TopMetal1",   651.84, 1357.80],
    ["TopMetal1",   712.32,    3.00], ["TopMetal1",   712.32, 1357.80],
    ["TopMetal1",   772.80,    3.00], ["TopMetal1",   772.80, 1357.80],
    ["TopMetal1",   833.28,    3.00], ["TopMetal1",   833.28, 1357.80],
    ["TopMetal1",   893.76,    3.00], ["TopMetal1",   893.76, 1357.80],
    ["TopMetal1",   954.24,    3.00], ["TopMetal1",   954.24, 1357.80],
    ["TopMetal1",  1014.72,    3.00], ["TopMetal1",  1014.72, 1357.80],
    ["TopMetal1",  1075.20,    3.00], ["TopMetal1",  1075.20, 1357.80],
    ["TopMetal1",  1135.68,    3.00], ["TopMetal1",  1135.68, 1357.80],
]
sources.VSS = [
    ["TopMetal1",    16.80,    3.00], ["TopMetal1",    16.80, 1357.80],
    ["TopMetal1",    77.28,    3.00], ["TopMetal1",    77.28, 1357.80],
    ["TopMetal1",   137.76,    3.00], ["TopMetal1",   137.76, 1357.80],
    ["TopMetal1",   198.24,    3.00], ["TopMetal1",   198.24, 1357.80],
    ["TopMetal1",   258.72,    3.00], ["TopMetal1",   258.72, 1357.80],
    ["TopMetal1",   319.20,    3.00], ["TopMetal1",   319.20, 1357.80],
    ["TopMetal1",   379.68,    3.00], ["TopMetal1",   379.68, 1357.80],
    ["TopMetal1",   440.16,    3.00], ["TopMetal1",   440.16, 1357.80],
    ["TopMetal1",   500.64,    3.00], ["TopMetal1",   500.64, 1357.80],
    ["TopMetal1",   561.12,    3.00], ["TopMetal1",   561.12, 1357.80],
    ["TopMetal1",   621.60,    3.00], ["TopMetal1",   621.60, 1357.80],
    ["TopMetal1",   682.08,    3.00], ["TopMetal1",   682.08, 1357.80],
    ["TopMetal1",   742.56,    3.00], ["TopMetal1",   742.56, 1357.80],
    ["TopMetal1",   803.04,    3.00], ["TopMetal1",   803.04, 1357.80],
    ["TopMetal1",   863.52,    3.00], ["TopMetal1",   863.52, 1357.80],
    ["TopMetal1",   924.00,    3.00], ["TopMetal1",   924.00, 1357.80],
    ["TopMetal1",   984.48,    3.00], ["TopMetal1",   984.48, 1357.80],
    ["TopMetal1",  1044.96,    3.00], ["TopMetal1",  1044.96, 1357.80],
    ["TopMetal1",  1105.44,    3.00], ["TopMetal1",  1105.44, 1357.80],
]
