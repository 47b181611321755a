# Slough-TSF top level, 512-entry derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned 10,000 cells of the top's own logic; this is the ceiling (twice the estimate)
cells = 20000

[timing]

# Clocks, mutually asynchronous
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Clock pin beside the chip's clock buffer
[[timing.port]]
name = "clk"
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_8"

# Functional interfaces are timed in func and bist; in shift the tester
# holds their inputs and masks their outputs

# Cluster streams from the link receivers, both directions
[[timing.port]]
name = ["clu*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

# Segment stream to the compression encoder, both directions
[[timing.port]]
name = ["seg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_2"
load_ff = 20

# APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# TAP, and the scan data pins that the same tester drives on tck, in every mode
[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_in*", "scan_out*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Every other port: resets, test controls, pclk and tck
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Static drop at full-load workload power: 1.1% here and 0.5% in each slice,
# so 2.0% in sum at 1.25 times full load
[limits]
ir_drop_pct = 1.1

# Signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry power
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# The final GDS is filled
[decks]
density = true

# The slices' SRAMs, needed at both levels
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Sustained throughput on the high-occupancy workload, against the specification's formula
[[goal]]
figure = "bench_throughput_pct"
min = 100.0
