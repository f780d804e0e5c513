include = "signoff/pmu_tile.limits.toml"
design = "designs/pmu_tile.json"

[files]
synth = "build/pmu_tile/synth/pmu_tile.v"
def = "build/pmu_tile/final/pmu_tile.def"
gds = "build/pmu_tile/final/pmu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmu_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Port budgets of the tile. Each is the share of the period that the top
# keeps outside the tile, as the constraints derive it, counted from the mean
# clock arrival at the port registers. Every input is driven by a BUFx4 and
# every output drives 5 fF, as the constraints assume of the top's wiring.

# clock port
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# event lanes, in both modes
[[timing.port]]
name = "ev_inc*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

# reset and trigger, from registers in the top
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "trig*"
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"

# configuration, driven by a register beside the tile, because the
# configuration inputs are decoded in every group
[[timing.port]]
name = "cfg_sel"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_wr"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tile_id*"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"

# configuration read data, from a register in the tile
[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 0.450]
load_ff = 5

# ring hop, shared evenly between the two tiles that it joins
[[timing.port]]
name = "ring_in_valid"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_in_last"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_in_data*"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_credit"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_in_credit"
output_ns = [0.0, 0.400]
load_ff = 5

[[timing.port]]
name = "ring_out_valid"
output_ns = [0.0, 0.400]
load_ff = 5

[[timing.port]]
name = "ring_out_last"
output_ns = [0.0, 0.400]
load_ff = 5

[[timing.port]]
name = "ring_out_data*"
output_ns = [0.0, 0.400]
load_ff = 5

# scan, stitched between neighbouring tiles like the ring
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.400]
load_ff = 5

# scan enable, constant in both modes and given the whole period in the flow
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

# Power and IR drop are judged at the specification's peak workload, every
# lane firing 3 in each cycle with a drain under way, which the bench's peak
# run drives.
[power]
workload = "test=peak"

# power target of release 1.4 at the peak workload, 35% below release 1.3's
# 15.879 mW
[[goal]]
figure = "power_mw"
max = 10.3
