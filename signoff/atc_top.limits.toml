kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["m*"]
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1818.2

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# OUTLINE AT RTL FREEZE
# The partitions, channels and strips at freeze give at most a 484.542 x 298.890 um die.
[[goal]]
figure = "die_area_um2"
max = 144825
