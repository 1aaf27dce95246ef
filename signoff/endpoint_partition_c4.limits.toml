# Endpoint partition, four-context derivative

kind = "block"
kit = "asap7"

# Twice the estimate of 7,500 cells at four contexts
cells = 15000

# Link clock, 1.212 GHz
[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 0.825
uncertainty_ns = [0.010, 0.025]

# Divided clock, 303 MHz
[[timing.clock]]
name = "east_clk*"
modes = ["func"]
period_ns = 3.3
uncertainty_ns = [0.010, 0.100]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# The partition's share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Eight macros and four contexts' logic at the base partition's utilization, about 2.5:1
[[goal]]
figure = "die_area_um2"
max = 6500
