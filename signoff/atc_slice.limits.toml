kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 3.0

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

# OUTLINE AT RTL FREEZE
# 54% utilization of the synthesized cell area gives a 209.52 x 82.08 um die (17,197 um2).
[[goal]]
figure = "die_area_um2"
min = 17025
max = 17370
