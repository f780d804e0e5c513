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

![Routed top of release 1.3: the west column with the SRAMs and the top's logic, and the eight tiles in two rows](doc/pmu_top.png)

## Status

Release 1.3 is signed off. It is the next all-layer base of the top. The
writer stop that release 1.2.1 made in metal is now in the RTL: a write
response other than OKAY clears CTRL.WRITER_EN at the edge that sets
IRQ_STATUS.AXI_ERR, and the writer issues no new burst until software sets
WRITER_EN again (interface manual, Write errors). ID reads 0x504D5504. The
top was laid out again from the merged RTL, with its spare cells placed
afresh and the revision ties at 0x04. The tile's RTL did not change, and
its layout is that of release 1.2, byte for byte (DEF f7ee8f68, GDS
91f381df). The top's testbench now holds every case of releases 1.2 and
1.2.1 in its twelve runs, with the random power-up of both resets back
and review row R31 driven (`runs/bench_13.rst`). The power of both levels
at the peak workload is broken down by kind and register group in
`runs/power_baseline.rst`, the baseline for the next release.

In run `release-13`, `make signoff` from a clean checkout of commit
f712f37 (with a3202b0, the top's recorded figures, taken in before the
top's sign-off) rebuilt both levels from the RTL, gave SIGNOFF PASS for
`pmu_tile` (28 checks) and `pmu_top` (30), and every own check passed
(2,875 s). `signoff run --release` then gave SIGNOFF PASS for both
(254 s and 2,147 s), and `make handoff RUN=release-13`
handed off both levels (top GDS 68a35289, DEF 89aa12a8); the second call
did nothing. `signoff/pending` is empty. The top's layout runs are in
`runs/release_13.rst`.

Releases 1.0.1 and 1.1 are rebuilt from commit 57a7712, and releases 1.2
and 1.2.1 from commit f8c54da (`make handoff TOP_RELEASE=1.2` there hands
off the top of release 1.2).

| Spare cells | Tile | Top |
|---|---|---|
| Full clusters (14 cells: 2 NAND2, 2 NOR2, 2 INV, 2 BUF, AOI21, OAI21, AOI22, XOR2, scan flip-flop, tie) | 22 | 22 |
| Reach clusters (6 cells: NAND2, NOR2, INV, BUF, AOI21, tie) | 0 | 35 |
| Spare cells | 308 (1.0% of the tile's placed cells) | 518 (1.9%) |
| Farthest register from a spare | 13.5 um | 20.5 um |
| Function's placed cells | 30,551 | 26,265 |

These points stand without failing a check:

- Placed cells are 273,655 with the spares (270,673 of the function)
  against the planned 310,000. The tile already has the most counters (96)
  that the drain limit allows, and no logic was added to reach a size.
- Four mutants of the top survive, none reachable from its pins within a
  bench run: the 32-bit wrap of an accumulator (two), bit 26 of the drain
  counter and the tile's busy path (`runs/top_mutants.rst`).
- The DRC deck runs on a sample of each die's windows. Three draws on the
  top of release 1.3 together read 407 of its 1,100 windows, and three on
  the tile of release 1.2, which release 1.3 keeps, read 70 of its 108
  (`runs/release_12.rst`). None found a judged marker.
- The bench does not drive `rst_n` while bursts are outstanding with the
  memory side still running, which the interface manual forbids (review
  row R20).
- The upper half of the fill-level compare can only see unread amounts
  below the buffer's size, so the bench drives it with a buffer of 4 GiB
  less 512 bytes. With buffers of a few KiB it is reached only with levels
  above the buffer.
- The sign-off adds the specified 3 mW to each SRAM's own power of 8.2 mW
  from its typical-only view, so the top's power and drop are estimates
  that err on the high side.
- The top's AHB data registers are clocked 40 ps after the mean arrival
  that their port budget counts from at FF, and some of them are as tight
  in setup at SS. The ECO mended their hold with buffers and faster cells
  (`runs/release_13.rst`), which leaves the top's hold at +5.8 ps and flat
  hold at +3.2 ps, against +8.4 and +4.7 ps in release 1.2.
- CI takes 33.5 minutes (run `ci-13`), over the 30 aimed at, because the
  sign-off command's compile of the top's mutant bench takes 29 minutes.
- A metal change through the spares is limited: a spare gate 25 um away
  costs about 95 ps at SS, a change can add only a few registers, and a
  spare flip-flop that a change uses is unscanned (Specification, Spare
  cells). The two gates of release 1.2.1, 8 to 9 um away, took 40 ps from
  a path with 41 ps (`runs/eco_stop.rst`).

## Targets and results

Figures are from the sign-off command unless the run is an own check. Run
`release-13` is `make signoff` from a clean checkout of f712f37 and
`signoff run --release` of `pmu_tile` and `pmu_top` on its layouts. The
tile's layout is that of release 1.2, so its layout figures are those of
run `release-12` and again of `release-13`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 1.5 GHz, slack at least 0 | tile +25.2 ps, top +12.8 ps (both modes) | release-13 |
| Hold at FF | slack at least 0 | tile +4.9 ps, top +5.8 ps | release-13 |
| Flat timing across the levels | slack at least 0 | setup +13.6 ps (func SS), hold +3.2 ps (FF), shift +299.3 and +3.2 ps | release-13 (`make flat-timing`) |
| Uncertainty | 20 ps setup, 8 ps hold | held by the sdc check at every level | release-13 |
| Lane input delay | 300 ps | met at the tile, at the top and flat | release-13 |
| AHB-Lite and AXI4 port delays | 360 ps and 330 ps | met | release-13 |
| Skew over all counter flops of the eight tiles | at most 120 ps | 30.4 ps at SS, 39.3 ps at FF | release-13 (`make skew`) |
| SLVT share | at most 25% | tile 5.4%, top 11.3% | `check_slvt` on the final DEFs, release-13 |
| Tile utilization | 68% of the L-shaped core | 67.8% with the spares | `check_tile_floorplan`, release-13 |
| Die area | tile at most 10,400 um2, top at most 108,100 um2 | 10,325 um2 (115.88 x 89.10 um), 107,473 um2 (543.78 x 197.64 um) | release-13 |
| Top channels | at most 12 um | 10.8 um | `check_top_floorplan`, release-13 |
| Static IR drop at peak | tile 0.6%, top 1.8% | tile 0.395%, top 1.482% | release-13 |
| Static IR drop of both levels at 1.25 times peak | 3% per rail | VDD 2.346%, VSS 2.281% (estimate) | release-13, `doc/ir_report.rst` |
| Trigger to shadow load | at most 4 cycles, equal in every tile | 4 in every tile | bench `workload` |
| Drain of one snapshot | at most 400 cycles | 392 | bench `workload` |
| Trigger every 512 cycles at peak | no skipped snapshot | 0 skipped | bench `workload` |
| Placed cells | about 310,000 | 273,655 (8 x 30,859 + 26,783), of which 2,982 spares | release-13 |
| Mutants caught | 85% general, 70% control | tile 90% and 90%, top 86.7% and 90% | release-13 |
| Coverage | 90% of lines and branches | tile 97.4% and 97.6%, top 99.35% and 98.94% | release-13 |
| Scan and reset | every chain shifts, no unknown output after reset | 8 + 16 chains shift (64,762 flip-flops at the top), four-state runs pass on every netlist | release-13 (`make scan-shift fourstate`) |
| Spare cells | about 1% of each level, a register within about 25 um of one | tile 1.0%, top 1.9%; farthest register 13.5 and 20.5 um | `check_*_floorplan`, release-13 |
| Revision | ID bits 7:0 from tie cells | 0x04 | `check_top_floorplan`, bench `registers`, release-13 |
| Writer stop | WRITER_EN 0 from edge b+3 after an error in cycle b | as the manual states, in the cases of bench run `reset_both+writer` and every run's check of `awvalid` | release-13 |

The tile has 96 counters, the largest count that the drain limit allows,
and places 30,551 cells of its function against the planned 36,000; the
top's own logic synthesizes to 12,794 cells against the planned 22,000 and
places 26,265 with its buffers. No logic was added to reach a size. Power
at the peak workload is 15.9 mW for a tile and 181.6 mW for the whole
block, an estimate, since the SRAMs have a typical view only and each
counts at its own power plus the 3 mW that the specification assumes. The
IR drop of both levels together at 1.25 times peak power, and the timing
of each mode and corner, are in `doc/ir_report.rst` and
`doc/timing_report.rst`.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (design, bench, coverage
and mutants) of both levels beside the layout chain and the self-tests of
the own checks, the metal-change scripts and the power breakdown. The
layout chain runs the counter wrap test and the four-state reset check,
the flow of both levels through detailed routing and the ECO, the own
floorplan, spare, chain, SLVT and scan checks, the early constraint
checks, the sign-off layout and timing checks (a miss fails unless
`signoff/pending` lists it), the equivalence of the last netlists with the
RTL and the four-state runs of the routed netlists. The function parts run
at 5 threads each and each layout step at 6. In run `ci-13`, `bash
.ci/run` on a clean checkout of commit 85f15e2 with `build/` empty and
an empty `HOME` passed in 2,009 s (33.5 min) with nothing else running,
over the 30 minutes aimed at. The top's mutant check is the last part to
end: the sign-off command compiles its mutant bench for 29 minutes, and
seven threads in place of five did not shorten it (run `ci-13b`, 2,093 s).

`make signoff` rebuilds both levels from the RTL to GDS, runs the whole
sign-off of each and every own check (flat timing, counter skew, scan
shift, four-state reset, equivalence), and lists what failed. `make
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
KLayout, Verilator, Python 3 and, for `make model`, the Debian package
`rumur`.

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
