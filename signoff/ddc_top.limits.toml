# Moundou-DDC top level: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 128000                     # twice the top's estimate of 64,000, corrected at first synthesis from 19,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail; the partition has 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.47                # no crossing or asynchronous input bound beyond one core period

# functional clocks, mutually asynchronous
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.2541]    # setup 3% of the period, hold 50 ps

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["up_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 20 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# port budgets against the mean clock arrival at the port registers
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.4]              # from the abutting capture block

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 5.0]              # the uplink sits across the die
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained rate per polarization channel, from the testbench's workload run
[[goal]]
figure = "bench_channel_msps"
min = 236.0

# outline fixed at RTL freeze: 2,726.88 x 2,044.98 um, 4:3
[[goal]]
figure = "die_area_um2"
min = 5576000
max = 5577000
