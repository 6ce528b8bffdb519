kind = "block"
kit = "ihp-sg13g2"
# ceiling of twice the planned 110,000 cells
cells = 220000

# the macro's share of the 3% drop per rail, the chip grid keeps 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 10

# cycles from the first to the last accumulate of one segment, 832 x ceil(512 / LANES)
# at the 57 lanes set from the placed cell count, so every segment of the 9,660 cycles is correlated
[[goal]]
figure = "bench_segment_cycles"
max = 7488

# outline 1.4 times as tall as wide at 63% utilization of the frozen netlist's cells
# and macros (2,013.6 x 2,819.0 um), with one 2.4 um step of the floorplan grid
[[goal]]
figure = "die_area_um2"
max = 5690000
