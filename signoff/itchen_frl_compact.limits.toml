# Itchen-FRL compact derivative sign-off limits at 1.125 GHz, from the specification: ASAP7, SS 0.63 V 100 C with OCV,
# hold also at FF. Every clock, port budget and limit is that of the block at 1.125 GHz; the die is the compact slot's.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cell instances

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # M1 to M7 signal, M8 and M9 power

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# Clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = ["core_fast"]
modes = ["func48", "func24"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["core_slow"]
modes = ["func48", "func24"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = ["dp_clk"]
modes = ["func48", "func24"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["phy_clk"]
modes = ["func48"]
period_ns = 3.0
uncertainty_ns = [0.008, 0.09]

[[timing.clock]]
name = ["phy_clk"]
modes = ["func24"]
period_ns = 6.0
uncertainty_ns = [0.008, 0.18]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func48", "func24"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, as shares of the clock that times each port.
[[timing.port]]
name = ["dp_*"]
modes = ["func48", "func24"]
input_pct = [0.0, 40.0]        # the DP link layer abuts on the west edge

[[timing.port]]
name = ["phy_*"]
modes = ["func48", "func24"]
output_pct = [0.0, 55.0]       # system-synchronous, 0 ps hold at the pins
against = "pin"

[[timing.port]]
name = ["ring_*"]
modes = ["func48", "func24"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]        # test controller, scan_clk
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_chars_per_cycle"   # FIGURE chars_per_cycle from the sustained workload
min = 4.0

[[goal]]
figure = "die_area_um2"   # the compact slot: aspect 1.3:1, about 62% starting utilization (die about 157.6 x 121.5 um)
max = 19150.0
