kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 cells of one tile

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% static drop per rail; the top takes 2.5

[routing]
top_layer = "M5"               # tiles route on M1 to M5
top_supply_layer = "M5"        # M6 and M7 over the tiles belong to the top's signals

[power]
macro_mw.fakeram_256x64 = 3.0  # each SRAM at full rate

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 137.16 x 97.20 um, sized for the 53% routed utilization
[[goal]]
figure = "die_area_um2"
max = 13340
