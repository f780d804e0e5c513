kind = "block"
kit = "asap7"

# twice the planned 22,000 cells of the top's own logic
cells = 44000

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

[[timing.clock]]
name = "tref_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# ahb-lite slave
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# axi4 write master
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# event lanes, held to the tile's budget at the die edge
[[timing.port]]
name = "ev_inc*"
modes = ["func"]
input_ns = [0.0, 0.300]

# 3% at 1.25 times peak power is 2.4% at peak, of which the top's grid takes 1.8%
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.0

# one full snapshot, first header beat to last count beat at the receiver
[[goal]]
figure = "bench_drain_cycles"
max = 400

# triggers every 512 cycles under the peak workload
[[goal]]
figure = "bench_skipped_snapshots"
max = 0

# trigger pin to shadow load, equal in every tile
[[goal]]
figure = "bench_trigger_load_cycles"
max = 4

# outline at RTL freeze: two rows of four tiles at the tile's outline, channels
# of about 11 um, the lane strips and the west column
[[goal]]
figure = "die_area_um2"
max = 108100
