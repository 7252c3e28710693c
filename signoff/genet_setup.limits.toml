kind = "block"
kit = "asap7"
cells = 38000

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "func"

[power.macro_mw]
fakeregfile_64x64 = 1.5

[[goal]]
figure = "die_area_um2"
max = 6900
