# Station partition of the Wodonga-XF correlator core, as the specification gives it
kind = "block"
kit = "asap7"

# 26,000 cells planned for one partition at 16 lags per chain, held here at twice that
cells = 52000

[limits]
# 3% of the supply for both levels together: 0.75% inside the partition, 2.25% in the top
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 2.5 mW per SRAM macro, added to what its timing model gives
macro_mw = { fakeram_256x64 = 2.5 }

# functional clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 66.096 x 155.52 um, cells and SRAMs at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 10280

# workload power at TT, at most the 15 mW per partition that the power plan expects
[[goal]]
figure = "power_mw"
max = 15.0
