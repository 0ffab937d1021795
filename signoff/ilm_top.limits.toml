kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own estimate of 16,000 cells

[limits]
# 3% at 1.25 times peak power is 2.4% at the workload's own power,
# shared as 1.8% from the bumps to the engine pins and 0.6% inside an engine
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["desc*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["res*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_levels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "bench_loop_cycles"
max = 6

# outline fixed at RTL freeze: 549.72 x 274.86 um (2:1), from the engines
# at 54% utilization, the west and east columns and the 12 um channel
[[goal]]
figure = "die_area_um2"
max = 151100
