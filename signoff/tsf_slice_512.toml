# ============================================================================
# tsf_slice_512.toml
# Sign-off configuration of the slice partition, 512-entry derivative
# ============================================================================

include = "signoff/tsf_slice_512.limits.toml"
design  = "designs/tsf_slice_512.json"

# The die is over 1 mm2 with four SRAMs, so the decks and extraction take
# longer than the tools' own time-outs allow for a block.
patience = 2

# The layout folder can be pointed elsewhere for a trial run (-D layout=...).
[vars]
layout = "build/tsf_slice_512"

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
# Power workload
# ----------------------------------------------------------------------------

# The sustained workload, from its first cluster to its last end record
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

