# Moundou-DDC channel partition: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 16000                      # twice the partition's estimate of 8,000, corrected at first synthesis from 13,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop per rail; the top has 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.47

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.2541]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# outline fixed at RTL freeze: 1,001.76 x 514.08 um
[[goal]]
figure = "die_area_um2"
min = 514800
max = 515200
