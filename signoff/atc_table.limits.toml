kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x128 = 5.0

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
# 52% utilization of the synthesized cell area gives 25,154 um2 of die; the aspect ratio is free.
[[goal]]
figure = "die_area_um2"
min = 24900
max = 25405
