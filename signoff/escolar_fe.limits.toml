kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rf_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "result_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]

[[goal]]
figure = "bench_ensemble_cycles"
max = 46000

[[goal]]
figure = "die_area_um2"
max = 12940000
