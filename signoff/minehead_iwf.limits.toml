# minehead-iwf: limits of the specification
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeram7_256x32 = 0.8, fakeram7_64x256 = 1.2, fakeregfile_64x64 = 0.6 }

# Clocks. SS, 0.63 V, 100 C with OCV; hold also at TT and FF.
[[timing.clock]]
name = ["clk_pkt"]
modes = ["func"]
period_ns = 0.941               # 1.0625 GHz, rounded down
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_odu"]
modes = ["func"]
period_ns = 1.111               # 900 MHz, rounded down
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

# Port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = ["pkt_*"]                # west edge
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["odu_*"]                # east edge
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["apb_*"]                # north edge
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                    # shift mode: every port against scan_clk, as the north edge
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Egress throughput on the workload run, and the fixed latency (11 x 0.941 + 6 x 1.111 ns)
[[goal]]
figure = "bench_egress_gbps"
min = 115.0

[[goal]]
figure = "bench_latency_ns"
max = 17.017

# Outline at RTL freeze: 54% starting utilization, twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 41000
