# Melilite-PMU

Melilite-PMU is the performance-monitor sampling network of a data-center
GPU. Each of the eight shader clusters has a monitor tile (`pmu_tile`) that
counts 128 event lanes in 96 counters of 32 bits. On a trigger every tile
copies its counters into shadow registers and restarts them in the same
cycle, then drains the shadows over a valid/credit ring that joins the
tiles. The top (`pmu_top`) tags each snapshot with a timestamp from the
asynchronous 100 MHz time reference, packs it into 256-bit records, buffers
them in four SRAM macros and writes them to memory over AXI4. Software
configures it over AHB-Lite. The block runs at 1.5 GHz on ASAP7 and is
implemented with OpenROAD-flow-scripts, the tile hardened once and placed
eight times.

![Routed top of release 1.4: the west column with the SRAMs and the top's logic, and the eight tiles in two rows](doc/pmu_top.png)

## Status

Release 1.4.2 changes documents and comments alone. The interface manual
and the specification now give, in the sentence or table where a reader
looks for it, each port-level fact that they had left open or stated
wrongly: the tile's drain rule for a take at its pins (Specification, Ring
node, rule 6), the timer's start and period, the edges at which the
status bits, counters, LAST_DRAIN and the tile's skip field change, the
exact in-flight edges, the header's latency at the tile, the time
counter's offset after `tref_rst_n` and what timestamp valid holds, the
first W beat of a burst, the tile's own reset, and the register map's
unnamed bits and tile window. The top's constraints keep the flow mode's
false path from `scan_en`, and their comments and the integration notes
now say what it does: no mode times the top's enable network, from the
port through its buffer tree to the top's scan flip-flops and clock gates
and the tiles' `scan_en` pins, and the top's timing models carry no arc
on `scan_en`. Timing that tree in the flow was tried first. One period
cannot hold it, and with a 4.6 ns bound the two new top layouts met the
bound by more than 2 ns but missed setup on port paths by 4.9 and 9.1 ps
(`runs/release_142.rst`). The constraints' meaning, the RTL and the
flow are release 1.4's, so both levels rebuild to release 1.4's layouts
byte for byte (tile DEF 00f5bd02, GDS 81f5b876, top DEF 1d50ae27, GDS
c28d81d8) and ID still reads 0x504D5505.

Release 1.4.1 added testbench cases for the logic of release 1.4 and
changed nothing that a layout is built from. The tile's testbench has a
run that counts 3 a cycle across carries of the low byte at 0xFD, 0xFE and
0xFF, with a load and a reset each meeting a carry, and a run that stalls
the drain by group with credits held back at every chain stage and group
boundary. The top's testbench chains a FIFO case after `reset_tref`, which
meets a push with a W beat, also near empty and near full, pushes in the
first cycle after `tref_rst_n` is released and writes the first record
after `rst_n` from the earliest take that the bench drives. Every run and
check of release 1.3's testbench stays, and the top's twelve runs took
13.3 s in run `release-141`, of the 40 s allowed (`runs/bench_141.rst`).

The tile is signed off. The top is not: its mutant check catches 23 of the
30 drawn mutants, where 26 are needed, and the new cases catch none of the
seven survivors. Three of them change nothing, namely the counter's wrap
flag set to 0 on a load and in reset, where it is already 0, and the SRAM
write gate's reset term inverted, which changes only the gate's enable.
The check replaces such a mutant when its proof shows it, but on the
flattened top every one of its proofs stops at a 20 s CPU limit before it
prints a result, at a patience of 3 and again at 10 (run `mutants-p10`),
and runs `release-142` and `ci-142` found the same.
The sign-off command thus cannot serve this check at the top's size, and
`signoff/pending` lists the row with a reason that starts with `tool:`.
`make formal` stands in with an equivalence proof of each of the three
mutated modules against the module as written, each seen to fail on a
change of the same value that does alter an output. The other four
survivors need 2.8 to 67 million cycles at the peak rate, against the
190,000 that the bench's time leaves (bits 23 and 27 of a count and bit 26
of the drain cycle counter), or are redundant at the top (tile 3's busy
flag, which no take can meet). The top therefore stays SIGNOFF OPEN, and
its `--release` run fails.

In run `release-142`, `make signoff` from a clean checkout of commit
d8de963 with `build/` empty rebuilt both levels to the layouts above. It
gave SIGNOFF PASS for `pmu_tile` (28 checks) and SIGNOFF OPEN for
`pmu_top` (29 passed, its mutant check open), and every own check passed,
formal included (4,589 s in all). `signoff run --release` gave SIGNOFF
PASS for the tile (309 s) and SIGNOFF FAIL for the top (3,041 s), on its
mutant check alone, since a release run allows no open item. `make
handoff RUN=release-142` handed off both levels as release 1.4.2, and the second
call did nothing. Its figures equal those of runs `release-14` and
`release-141` (`runs/release_142.rst`).

Release 1.4's figures below stand with run `release-14`, which built the
same layouts. Release 1.4 lowers the power at the peak workload by 47% in
the tile (8.386 mW against 15.879 mW) and in the block (95.833 mW against
181.633 mW), with every port behaving cycle for cycle as in release 1.3.
Each record SRAM's write and read clocks are gated by its push and fetch,
bits 8 to 31 of each accumulator have a clock gate of their own that opens
on a carry out of the low byte, a load or reset, and each counter group
drains its own shadow chain, so that a group's shadows are clocked for its
own six beats only (Specification, Clock gates, Drain and Power). The
gates that replace a register's hold have formal proofs, and the drain by
group a formal comparison of the tile's ring port with release 1.3 (`make
formal`). What each change saved is in `runs/power_14.rst`, and the layout
runs are in `runs/release_14.rst`. In run `release-14`, `make signoff`
from a clean checkout of commit 79abb3a gave the same verdicts, and its
formal proofs ran past their time-outs under load, which 073e76b widened.

Release 1.4.2 was built from commit d8de963, release 1.4.1 from commit
2e7c0ee, and release 1.4 with its testbench is rebuilt from commit
79abb3a. Release 1.3 is rebuilt from commit 0d478b4, releases 1.0.1 and
1.1 from commit 57a7712, and releases 1.2 and 1.2.1 from commit f8c54da.

| Spare cells | Tile | Top |
|---|---|---|
| Full clusters (14 cells: 2 NAND2, 2 NOR2, 2 INV, 2 BUF, AOI21, OAI21, AOI22, XOR2, scan flip-flop, tie) | 22 | 22 |
| Reach clusters (6 cells: NAND2, NOR2, INV, BUF, AOI21, tie) | 0 | 37 |
| Spare cells | 308 (1.0% of the tile's placed cells) | 530 (2.1%) |
| Farthest register from a spare | 12.5 um | 20.7 um |
| Function's placed cells | 32,087 | 25,304 |

These points stand. Of them only the top's mutants fail a sign-off check,
which `signoff/pending` lists:

- The tile's cells fill 68.8% of its L-shaped core, over the band of 67.5
  to 68.5% that the release keeps around the 68% target. The die stays at
  release 1.3's outline, the largest within the specification's limit of
  10,400 um2. The gates, their enables and the drain select added about
  150 um2 after synthesis and repair. A shared carry chain in the counter
  (67 um2 less after synthesis) and sizing on paths with slack after the
  clock tree (about 50 um2 less) brought it from 69.8% to 68.8%. One gate
  for each pair of counters, the review's remaining measure (review row
  P6), would save about 17.5 um2 (0.24 points) and was not tried. The
  own floorplan check holds 68% within 2 points and passes.
- The formal comparison of the ring port with release 1.3 runs at N = 16,
  where each group's chain has one stage, over 26 cycles from reset. It
  covers a load and a whole drain with up to 5 cycles of stalls, but not
  the stage counter of a group with several stages. The tile bench's
  `drain` run covers that at N = 96, with a stall before every count beat
  of every group. An attempt at N = 32, with two stages a group, over 38
  cycles reached step 56 of 77 in 78 minutes and was stopped, so it is not
  part of `make formal`.
- The top's hold at FF is +16.7 ps. The port registers of each
  interface are clocked at the mean arrival from which their budgets
  count, to within 3 ps for each group (`make top-port-arrivals`). The 40
  ps that release 1.3 read at its AHB data registers was not skew but the
  5% early and late derates on the whole 255 to 275 ps of insertion at FF,
  which no tree removes. The flow's repairs now keep 16 ps of hold and
  setup, because the flow's two-corner session read those paths 8 to 9 ps
  better than the sign-off does. The margin is thus paid by hold buffers
  in the data paths, at global route and in the routed top's ECO, and not
  by the tree, although the ECO's mending at a register's data pin was
  not needed in the release layout (`runs/release_14.rst`).
- No mode times the top's scan enable network, so the constraints do not
  bound its delay from the `scan_en` port to the top's scan flip-flops and
  clock gates and to the tiles' pins. Each tile's flow times its own tree
  within a period. A bound of 4.6 ns, half the shift period less the 400
  ps kept outside, held by more than 2 ns in two trial layouts, which
  missed setup on port paths by 9.1 and 4.9 ps (runs `scan-en-bound` and
  `scan-en-synth`, `runs/release_142.rst`).
- The top is not signed off, on its mutant check alone, with the `tool:`
  row described above. Each survivor's reason, the control draw's two
  survivors (18 of 20 caught) and the proofs' limits are worked out in
  `runs/bench_141.rst`.
- Three mutants of the tile survive, and the tile catches 90% of the
  general and 95% of the control mutants. The wrap flag of one counter
  stuck at 0 and the reset condition of another's wrap flag show only
  after 2^32 counts, 1.4 billion cycles at the peak rate, and one upper
  gate's enable stuck at 1 changes only the gate's enable.
- The new cases have limits. After `rst_n` the bench triggers four cycles
  later than the specification allows, because it keeps its rule of no
  trigger within 4 cycles of a CTRL write. A fetch from the FIFO is seen
  at the ports as a W beat, not as the SRAM read. The case of a reset
  meeting a carry cannot fail on a fault of the upper gate, since reset
  lasts 8 cycles. An existing check of the top's bench can fail falsely
  on a take decided just after `tref_rst_n` is asserted, which the new
  case avoids and `reset_tref` may meet on another seed.
- At the tile's peak workload a snapshot is taken about every 58 cycles,
  so the upper gates never open for a carry there. At one trigger in 512
  cycles they would open about once in 85 cycles more.
- The SRAM saving rests on the SRAM's typical-only view, which charges a
  fixed energy for each clock edge whatever its enables are, and the
  sign-off adds the specified 3 mW to each SRAM, so the top's power and
  drop are estimates.
- Placed cells are 284,994 (8 x 32,395 + 25,834), of which 2,994 spares against the planned 310,000. The tile
  already has the most counters (96) that the drain limit allows, and no
  logic was added to reach a size.
- The DRC deck runs on a sample of each die's windows. Three draws on each
  level of release 1.4 together read 414 of the top's 1,100
  windows and 71 of the tile's 108. None found a judged
  marker.
- CI takes 32.2 minutes (run `ci-142`, beside `make signoff`), within the
  60 allowed. The top's mutant check, a sign-off run of its own, ends last
  (1,932 s).
- The bench does not drive `rst_n` while bursts are outstanding with the
  memory side still running, which the interface manual forbids (review
  row R20).
- The upper half of the fill-level compare can only see unread amounts
  below the buffer's size, so the bench drives it with a buffer of 4 GiB
  less 512 bytes.
- A metal change through the spares is limited: a spare gate 25 um away
  costs about 95 ps at SS, a change can add only a few registers, and a
  spare flip-flop that a change uses is unscanned (Specification, Spare
  cells).

## Targets and results

Figures are from the sign-off command unless the run is an own check. Run
`release-14` is `make signoff` from a clean checkout of 79abb3a and
`signoff run --release` of `pmu_tile` and `pmu_top` on its layouts. Run
`release-141` is the same from a clean checkout of 2e7c0ee, which rebuilt the
same layouts with the testbench of release 1.4.1, and run `release-142`
the same from a clean checkout of d8de963. Both gave the same figures for
every row that names `release-14`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile power at `test=peak` | at most 10.3 mW (release 1.3: 15.879 mW) | 8.386 mW | release-14 |
| Block power at `test=workload` | at most 118.0 mW (release 1.3: 181.633 mW) | 95.833 mW (estimate) | release-14 |
| Clock, setup at SS 0.63 V 100 C | 1.5 GHz, slack at least 0 | tile +22.6 ps, top +16.1 ps (both modes) | release-14 |
| Hold at FF | slack at least 0, and at least +8 ps at the top | tile +8.0 ps, top +16.7 ps | release-14 |
| Flat timing across the levels | slack at least 0 | setup +19.4 ps (func SS), hold +9.1 ps (FF), shift +262.0 and +9.1 ps | release-14 (`make flat-timing`) |
| Uncertainty | 20 ps setup, 8 ps hold | held by the sdc check at every level | release-14 |
| Lane input delay | 300 ps | met at the tile, at the top and flat | release-14 |
| AHB-Lite and AXI4 port delays | 360 ps and 330 ps | met, with each port group clocked within 3 ps of the mean arrival | release-14, `make top-port-arrivals` |
| Skew over all counter flops of the eight tiles, those behind the new gates included | at most 120 ps | 39.6 ps at SS, 30.9 ps at FF | release-14 (`make skew`) |
| SLVT share | at most 25% | tile 6.8%, top 12.8% | `check_slvt` on the final DEFs, release-14 |
| Tile utilization | 68% of the L-shaped core (67.5 to 68.5%) | 68.8% with the spares, missed (Status) | `check_tile_floorplan`, release-14 |
| Die area | tile at most 10,400 um2, top at most 108,100 um2 | 10,325 um2 (115.88 x 89.10 um), 107,473 um2 (543.78 x 197.64 um) | release-14 |
| Top channels | at most 12 um | 10.8 um | `check_top_floorplan`, release-14 |
| Static IR drop at peak | tile 0.6%, top 1.8% | tile 0.266%, top 0.723% | release-14 |
| Static IR drop of both levels at 1.25 times peak | 3% per rail | VDD 1.229%, VSS 1.224% (estimate) | release-14, `doc/ir_report.rst` |
| Trigger to shadow load | at most 4 cycles, equal in every tile | 4 in every tile | bench `workload` |
| Drain of one snapshot | at most 400 cycles | 392 | bench `workload` |
| Trigger every 512 cycles at peak | no skipped snapshot | 0 skipped | bench `workload` |
| Ports cycle for cycle as in release 1.3 | the bench of release 1.3 unchanged, the drain by group equal at the ring port | every run of the locked bench passes; the ring port equals release 1.3's at N = 16 over 26 cycles | release-14, `make formal` |
| Cases for release 1.4's logic | upper bits across carries, the drain by group under stalls, the SRAM gates after each reset and with a push and a fetch together | the tile's `upper` and `drain` runs and the top's `fifo` case pass on the RTL and on every netlist, and each check fails on a fault | release-141, `runs/bench_141.rst` |
| Clock gates that replace a hold | a formal proof each, seen to fail on a wrong enable | upper gate and both SRAM gates proven, 9 wrong variants fail | `make formal`, release-141 |
| N a multiple of 16 | elaboration stops at N = 88 | 56, 72 and 88 refused, 48 to 96 elaborate | `make counters-check`, release-14 |
| Placed cells | about 310,000 | 284,994 (8 x 32,395 + 25,834), of which 2,994 spares | release-14 |
| Mutants caught | 85% general, 70% control | tile 90% and 95%, top 76.7% and 90% (pending with a `tool:` reason, Status) | release-142 |
| Coverage | 90% of lines and branches | tile 97.6% and 97.8%, top 99.37% and 98.97% | release-142 |
| Scan and reset | every chain shifts, no unknown output after reset | 8 + 16 chains shift (64,850 flip-flops at the top), four-state runs pass on every netlist | release-14 (`make scan-shift fourstate`) |
| Spare cells | about 1% of each level, a register within about 25 um of one | tile 1.0%, top 2.1%; farthest register 12.5 and 20.7 um | `check_*_floorplan`, release-14 |
| Revision | ID bits 7:0 from tie cells | 0x05 | `check_top_floorplan`, bench `registers`, release-14 |

The tile has 96 counters, the largest count that the drain limit allows,
and places 32,087 cells of its function against the planned
36,000. No logic was added to reach a size. The block's power is an
estimate, since the SRAMs have a typical view only and each counts at its
own power plus the 3 mW that the specification assumes. The IR drop of
both levels together at 1.25 times peak power, and the timing of each mode
and corner, are in `doc/ir_report.rst` and `doc/timing_report.rst`.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (design, bench, coverage
and mutants) of both levels, the top's mutant check in a run of its own,
beside the layout chain, the self-tests of the
own checks, the metal-change scripts and the power breakdown, the counter
count check and the formal proofs. The
layout chain runs the counter wrap test and the four-state reset check,
the flow of both levels through detailed routing and the ECO, the own
floorplan, spare, chain, SLVT and scan checks, the early constraint
checks, the sign-off layout and timing checks (a miss fails unless
`signoff/pending` lists it), the equivalence of the last netlists with the
RTL and the four-state runs of the routed netlists. The function parts run
at 5 threads each and each layout step at 6.
In run `ci-142`, `bash .ci/run` on a clean checkout of commit d8de963
with `build/` empty and an empty `HOME` passed in 1,934 s (32.2 min),
beside `make signoff` of run `release-142`. The top's mutant check ended
last (1,932 s), as in run `ci-141c` (c3b6234) with nothing else running.

`make signoff` rebuilds both levels from the RTL to GDS, runs the whole
sign-off of each and every own check (flat timing, counter skew, scan
shift, four-state reset, equivalence, counter count, formal proofs), and
lists what failed. `make formal` proves that each clock gate that replaces
a register's hold is sufficient, compares the tile's ring port with
release 1.3, and proves the three top mutants that change nothing equal
to their module as written, and shows each proof failing on its wrong
variants. `make
counters-check` shows the tile refusing N = 56, 72 and 88. `make
top-port-arrivals` reports the clock arrival at each interface's port
registers on the routed top. `make
handoff RUN=NAME` copies the signed-off GDS, DEF and netlist of both
levels into `build/handoff`, with LEF, Liberty at three corners, SPEF and
the SDC of each mode, and a list of each file and the run that judged it.
It builds nothing that sign-off judges and stops when a file differs from
the one that the last whole sign-off run recorded. `make reports RUN=NAME
COMMIT=SHA` writes the IR drop report (`doc/ir_report.rst`) and the timing
report (`doc/timing_report.rst`) from the whole sign-off runs. `make
model` runs the ring protocol models, outside CI.
`make power-baseline` breaks the power of both levels' sign-off runs down
by kind and register group and counts the shadow clock gates' activity.
`scripts/selftest_checks.sh` shows each floorplan, spare and SLVT check
failing on a bad input, `scripts/selftest_eco.sh` each check of the
scripts that serve a metal change (DEF splice, layer comparison, router
markers), and `scripts/selftest_power.sh` each check of the power
breakdown; CI runs all three.

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files, and a stage runs again when the content of its inputs
changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names, with their versions and the step each one runs.
It also uses OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD,
KLayout, Verilator, Python 3, SymbiYosys with Yosys, yosys-abc and Z3
for `make formal` and, for `make model`, the Debian package `rumur`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | reference model, SRAM model, ring protocol models |
| `tb/` | testbenches of both levels |
| `tests/cases/` | unit, reset, scan and check inputs written here |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | floorplan, pins, grid, scan, spare cells, clock, route, ECO and view scripts |
| `tools/` | make includes and scripts of the four tools |
| `scripts/` | own checks of targets that sign-off doesn't measure, report generators |
| `signoff/` | sign-off configurations, locked limits, pending list, report excerpts |
| `doc/` | specification, interface, integration notes, review table, IR and timing reports |
| `runs/` | table of runs and their records |

![Routed tile: the north-east notch is kept free for the cluster's thermal sensor](doc/pmu_tile.png)
