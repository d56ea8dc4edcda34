kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_jd"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "bb_*"
modes = ["func"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.30]
output_ns = [0.0, 3.30]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_slot_cycles"
max = 60000

[[goal]]
figure = "die_area_um2"
max = 5254000
