kind = "block"
kit = "asap7"
cells = 44000                  # twice the engine's estimate of 22,000 cells

[limits]
ir_drop_pct = 0.6              # the engine's share of 2.4% at workload power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 216.00 x 109.89 um, 54% utilization of the
# SRAM row and the synthesized cells at the start
[[goal]]
figure = "die_area_um2"
max = 23740
