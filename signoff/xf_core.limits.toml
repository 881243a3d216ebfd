# Top level of the Wodonga-XF correlator core, as the specification gives it
kind = "block"
kit = "asap7"

# 13,000 cells planned for the top's own logic, held here at twice that
cells = 26000

[limits]
# 3% of the supply for both levels together: 2.25% in the top, 0.75% inside each partition
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# station lanes from the adjacent ingest block
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

# command stream from the fabric across the die
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# result stream to the fabric across the die
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# reset and scan ports in functional mode, held as the fabric's ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# every port in scan shift, 40% of the 10 ns shift period outside the core
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput of the workload run: 40 chains x 16 lags per chain
[[goal]]
figure = "bench_lag_products_per_cycle"
min = 640

# outline at RTL freeze: 290.304 x 341.01 um, eight partitions with 6 um channels on a 30 um spine
[[goal]]
figure = "die_area_um2"
max = 99000

# workload power at TT: eight partitions at 15 mW and the top's own logic
[[goal]]
figure = "power_mw"
max = 125.0
