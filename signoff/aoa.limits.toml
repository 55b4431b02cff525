# Broadcloth-AOA, level aoa: the specification's limits
kind = "block"
kit = "asap7"
cells = 160000                  # ceiling: twice the estimate of 80,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signal on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0      # analysis figure per 256x128 macro
macro_mw.fakeregfile_128x64 = 1.5   # analysis figure per 128x64 macro

[timing]
max_delay_ns = 0.7092           # crossings and asynchronous inputs: one core period

# Clocks: core 1.41 GHz and register port 200 MHz in func, both 100 MHz in shift.
# Setup uncertainty 3% of each period, hold 8 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, as a share of the period of each port's own clock.
[[timing.port]]
name = ["srs_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained scan rate: at most 66 cycles per manifold point at 16 lanes, 132 at 8.
[[goal]]
figure = "cycles_per_point_at_16_lanes"
value = "bench_cycles_per_point * bench_lanes / 16"
max = 66

# Outline fixed at RTL freeze: 308.88 x 154.44 um, a 2:1 rectangle at 63% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 47704
