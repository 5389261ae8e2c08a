# pinyon_sched: the specification's limits (statement of work, sections Clocks, Targets and Physical)
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }   # each SRAM at 3 mW at full rate

# clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["ck_hi"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["ck_lo"]
period_ns = 2.133333
uncertainty_ns = [0.008, 0.064]

[[timing.clock]]
name = ["ck_core"]
modes = ["full_rate"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]
optional = true

[[timing.clock]]
name = ["ck_core"]
modes = ["low_rate"]
period_ns = 2.133333
uncertainty_ns = [0.008, 0.064]
optional = true

[[timing.clock]]
name = ["hclk"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.032]

# ports: 430 ps of 1066.7 ps on request and write data, 480 ps on the PHY, 1.25 ns of 2.5 ns on AHB;
# low rate keeps the same fractions of its period
[[timing.port]]
name = ["req*", "wd*"]
modes = ["full_rate", "low_rate"]
input_pct = [0.0, 40.3125]
output_pct = [0.0, 40.3125]

[[timing.port]]
name = ["phy*"]
modes = ["full_rate", "low_rate"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["h*"]
modes = ["full_rate", "low_rate"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["full_rate", "low_rate"]
input_pct = [0.0, 40.3125]
output_pct = [0.0, 40.3125]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput and latency from the bench
[[goal]]
figure = "bench_bytes_per_cycle"   # FIGURE bytes_per_cycle: both channels, sustained streaming window of the workload
min = 64.0                         # 32 bytes per cycle per channel, 60 GB/s at full rate

[[goal]]
figure = "bench_row_hit_cycles"    # FIGURE row_hit_cycles: row-hit read on an idle channel, request pin to column command pin
max = 6

# outline fixed at RTL freeze: die 128.682 x 179.550 um, 1.4 to 1, from the synthesized area at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 23080.0
max = 23130.0
