include = ["signoff/pmu_top.limits.toml", "signoff/pmu_top_sources.toml"]
design = "designs/pmu_top.json"
# the flat layout of eight tiles and the top takes the checks' tools about
# three times their usual time
patience = 3

[files]
synth = "build/pmu_top/synth/pmu_top.v"
def = "build/pmu_top/final/pmu_top.def"
gds = "build/pmu_top/final/pmu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmu_top.sdc"]

[[macro]]
name = "pmu_tile"
lef = "build/pmu_tile/abstract/pmu_tile.lef"
gds = "build/pmu_tile/final/pmu_tile.gds"
lib = { slow = "build/pmu_tile/abstract/pmu_tile_slow.lib", fast = "build/pmu_tile/abstract/pmu_tile_fast.lib", typical = "build/pmu_tile/abstract/pmu_tile_typical.lib" }
report = "build/signoff/pmu_tile/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.gray_q*"]
reason = "Gray-coded time counter, one bit changes for each tref_clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.valid_q*"]
reason = "time-valid flag, a level that falls a tref_clk cycle before the counter clears and rises after it restarts"

[[crossing]]
scheme = "reset"
from = ["tref_rst_n"]
reason = "asynchronous reset of the time reference, synchronized in its own domain"

# In func, scan_en at 0 holds every scan input, but the checker can't see
# the tile's scan flops behind its scan input pin.
[[crossing]]
scheme = "other"
from = ["scan_lockup_tref"]
to = ["u_tile0.scan_in"]
modes = ["func"]
reason = "scan chain step from the tref_clk lockup latch into tile 0's chain, which scan_en at 0 leaves unused inside the tile"

[[inserted]]
hold = { scan_en = 0, "pmu_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement, through the tiles' chains, whose scan inputs the RTL ties to 0 and which the tile ignores while scan_en is 0"

# The writer's constant fields and the bus inputs that the block does not
# read are fixed by the interface.
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
    "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize", "axi_awburst",
    "axi_awcache", "axi_awprot", "axi_wstrb", "axi_bready"]
reason = "one ID, 32-byte beats at 32-byte addresses, INCR bursts of at most 16 beats, cache 0011, protection 000, every strobe set and every response taken"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "axi_bid"]
reason = "the slave takes 32-bit accesses alone and tells an access by htrans[1], hburst and hprot are not used, and the writer issues one ID"

# Port budgets beside the specification's. Every input is driven by a BUFx4
# and every output drives 10 fF, as the constraints assume of the fabric.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the fabric's reset and the trigger pin come with the bus, and the
# interrupt goes to it
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.360]

[[timing.port]]
name = "trig_in"
input_ns = [0.0, 0.360]

[[timing.port]]
name = "irq"
output_ns = [0.0, 0.360]

# in shift the functional ports keep their budgets of func
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ev_inc*"
modes = ["shift"]
input_ns = [0.0, 0.300]

# scan ports: the tester's share in shift, and a nominal share in func,
# where no one samples them
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]

# The scan chain that holds the tref_clk flops passes into and out of them
# through these latches. Each opens on the falling edge of the clock of the
# flop ahead of it, so that the next flop takes the bit half a period later.
# Each drives a scan input alone.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clk and tref_clk flops of one scan chain"

# Power and IR drop are judged at the specification's peak workload, every
# lane firing 3 in each cycle with a drain and the writer running, which the
# bench's workload run drives.
[power]
workload = "test=workload"

# power target of release 1.4 in the bench's workload run (test=workload),
# 35% below release 1.3's 181.633 mW in that run
[[goal]]
figure = "power_mw"
max = 118.0
