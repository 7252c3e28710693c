kind = "block"
kit = "asap7"
cells = 22000

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.05, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.1, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.2, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
mode = "func"

[[goal]]
figure = "bench_tile_tests_per_cycle"
min = 3.2

# four tile tests per cycle at peak; 3.992 is 2,048 tests over a window read one cycle long (513 cycles)
[[goal]]
figure = "bench_peak_tile_tests_per_cycle"
min = 3.992

[[goal]]
figure = "die_area_um2"
max = 84500

[[goal]]
figure = "power_mw"
max = 165
