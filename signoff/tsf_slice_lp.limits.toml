# Slough-TSF slice partition, low-power build: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned 18,000 cells; this is the ceiling (twice the estimate)
cells = 36000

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

# Outline fixed at RTL freeze: die 1,166.40 x 1,360.80 um (core 1,156.80 x
# 1,345.68 um), from 52% starting utilization of cells and macros over core.
# The window is smaller than one site column or one row.
[[goal]]
figure = "die_area_um2"
min = 1587000.0
max = 1587500.0

# Sustained throughput on the full-load workload, against the specification's formula
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# Power and energy of the slice on the sustained full-load workload, in
# functional mode at the typical corner, between the bench's workload start
# and end. Both bind, so that a longer workload cannot lower the average.
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

# 8% below revision 2's 42.42 mW
[[goal]]
figure = "power_mw"
max = 39.0

# 8% below revision 2's 2,666 nJ over 62,845.7 ns
[[goal]]
figure = "workload_energy_nj"
max = 2452.0
