kind = "block"
kit = "asap7"

# twice the planned 36,000 cells of one tile
cells = 72000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# event lanes
[[timing.port]]
name = "ev_inc*"
modes = ["func"]
input_ns = [0.0, 0.300]

# 3% at 1.25 times peak power is 2.4% at peak, of which the tile takes 0.6%
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

# outline at RTL freeze: 68% of the L-shaped core for the frozen cell area,
# 1.3:1, with one row pair of rounding
[[goal]]
figure = "die_area_um2"
max = 10400
