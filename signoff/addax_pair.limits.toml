kind = "block"
kit = "ihp-sg13g2"
# two hardened copies and the pair's own port buffers, ceiling of twice its own estimate
cells = 500

# the chip grid's share of the 3% drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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
