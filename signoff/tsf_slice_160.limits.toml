# Slough-TSF slice partition, 160 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned 18,000 cells; this is the ceiling (twice the estimate)
cells = 36000

[timing]

# Core clock in functional and memory BIST modes, 160 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

# Scan shift: the top drives tck into the slice's clk pin
[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Static drop at full-load workload power: 0.8% here and 0.8% at the top,
# so 2.0% in sum at 1.25 times full load
[limits]
ir_drop_pct = 0.8

# Signals on Metal1 to Metal4; Metal5 and TopMetal1 carry the grid
[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

# The final GDS is filled
[decks]
density = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Release 1.0's outline, kept for the grade: die 1,166.40 x 1,360.80 um (core 1,156.80 x
# 1,345.68 um), from 52% starting utilization of release 1.0's netlist.
# The window is smaller than one site column or one row.
[[goal]]
figure = "die_area_um2"
min = 1587000.0
max = 1587500.0
