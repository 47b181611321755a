# Slough-TSF slice partition, 512-entry derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned 25,000 cells with the 256-slot flag rows; this is the ceiling (twice the estimate)
cells = 50000

[timing]

# Core clock in functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

# Scan shift: the top drives tck into the slice's clk pin
[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Static drop at full-load workload power: 0.5% here and 1.1% at the top,
# so 2.0% in sum at 1.25 times full load
[limits]
ir_drop_pct = 0.5

# Signals on Metal1 to Metal4; Metal5 and TopMetal1 carry the grid
[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

# The final GDS is filled
[decks]
density = true

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
