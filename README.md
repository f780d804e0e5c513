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

![Routed top of release 1.2, which release 1.2.1 changes only in metal: the west column with the SRAMs and the top's logic, and the eight tiles in two rows](doc/pmu_top.png)

## Status

Release 1.2.1 is signed off. It stops the AXI writer on a write response
other than OKAY: the response clears CTRL.WRITER_EN at the edge that sets
IRQ_STATUS.AXI_ERR, and the writer issues no new burst until software sets
WRITER_EN again (interface manual, Write errors). ID reads 0x504D5503. The
change is made in metal alone on the routed top of release 1.2: a spare
NAND2 and a spare inverter join the WRITER_EN register to the writer's
error flag, and revision bit 0 moves to its tie-high cell. Nine nets
change, and their new wires run on M2 and M3, routed with every other wire
held. No cell is added,
removed, moved or resized, M1 and the masks from V3 up are those of
release 1.2, and the tile is the tile of release 1.2, byte for byte. The
rule is in `doc/interface.rst`, its review in `doc/design_review.rst` (rows
R30 to R34), the mapping in the specification (Writer stop in metal), the
patches in `eco/`, the layout scripts in `flow/pmu_top/eco_stop_*.tcl`, and
the runs in `runs/eco_stop.rst`. The change's corner of the AHB slave, its
nets and cells highlighted:

![Release 1.2.1 change: the spare NAND2 and inverter and the WRITER_EN register (yellow), the changed nets (green)](doc/pmu_top_eco_change.png)

In run `release-121`, `make signoff` from a clean checkout of commit
1cfe4ef rebuilt both levels of release 1.2 and the change, gave SIGNOFF
PASS for `pmu_tile` (28 checks), `pmu_top` (30) and `pmu_top_eco` (31), and
every own check passed (4,372 s). Commits 58510af and 1c6c95d (the change's
thread count and a make stamp) were taken in before the change was built,
db2fb4d (the model and bench patch) before its sign-off, and 10763d3 (its
recorded figures) while its sign-off ran. The layouts were byte-identical
to those of release 1.2 (tile DEF f7ee8f68, top DEF 3ab7cd77) and to the
change's recording run (DEF 36f35ea2). `signoff run --release` then gave
SIGNOFF PASS for all three (236 s, 2,954 s and 2,926 s), and `make handoff
RUN=release-121` handed off the changed top with the unchanged tile (GDS
91f381df, as in release 1.2); the second call did nothing.
`signoff/pending` is empty.

`make` still builds release 1.2, whose RTL and scripts are unchanged, and
`make handoff TOP_RELEASE=1.2` hands off its top. Releases 1.0.1 and 1.1
are rebuilt from commit 57a7712.

| Spare cells | Tile | Top |
|---|---|---|
| Full clusters (14 cells: 2 NAND2, 2 NOR2, 2 INV, 2 BUF, AOI21, OAI21, AOI22, XOR2, scan flip-flop, tie) | 22 | 20 |
| Reach clusters (6 cells: NAND2, NOR2, INV, BUF, AOI21, tie) | 0 | 34 |
| Spare cells | 308 (1.0% of the tile's placed cells) | 484 (1.9%) |
| Farthest register from a spare | 13.5 um | 20.8 um |
| Used by release 1.2.1 | none | 2 (`spare_44_nand2_1`, `spare_44_inv_1`) |
| Function's placed cells | 30,551 | 24,501 |

These points stand without failing a check:

- Placed cells are 271,857 with the spares (268,909 of the function)
  against the planned 310,000. The tile already has the most counters (96)
  that the drain limit allows, and no logic was added to reach a size.
- Four mutants of the top survive, none reachable from its pins within a
  bench run: the 32-bit wrap of an accumulator (two), bit 26 of the drain
  counter and the tile's busy path (`runs/top_mutants.rst`).
- The DRC deck runs on a sample of each die's windows. Three draws on the
  layouts of release 1.2 together read 70 of the tile's 108 windows and
  410 of the top's 1,100, and found nothing (`runs/release_12.rst`). Three
  draws on the top of release 1.2.1 read 410 of its 1,100 windows and
  found nothing; whether a draw reads the change's corner is not known.
- The bench does not drive `rst_n` while bursts are outstanding with the
  memory side still running, which the interface manual forbids (review
  row R20), and it exercises the upper half of the fill-level compare only
  with levels above its small buffers.
- The sign-off adds the specified 3 mW to each SRAM's own power of 8.2 mW
  from its typical-only view, so the top's power and drop are estimates
  that err on the high side.
- A metal change through the spares is limited: a spare gate 25 um away
  costs about 95 ps at SS, a change can add only a few registers, and a
  spare flip-flop that a change uses is unscanned (Specification, Spare
  cells). The two gates of release 1.2.1, 8 to 9 um away, took 40 ps from
  a path with 41 ps, which closed only after a repair buffer and a hold
  buffer left the path (`runs/eco_stop.rst`).
- The bench of release 1.2.1 runs the writer cases in one run, since
  sign-off allows twelve, in the place of release 1.2's random power-up run
  of `reset_both`. Only its first case starts from random register
  contents. An error response to a burst made stale by a BUF_SIZE write
  (review row R31) is not driven by any run.
- The change's route is checked by the router against every held wire, and
  two of its markers, on the via pads of the tapped segment, which the
  route's own session alone leaves standing, are excused by
  `scripts/route_markers.py`. The sign-off DRC deck judges the result in
  its windows only.

## Targets and results

Figures are from the sign-off command unless the run is an own check. Run
`release-121` is `make signoff` from a clean checkout of 1cfe4ef and
`signoff run --release` of `pmu_tile`, `pmu_top` and `pmu_top_eco` on its
layouts. The top's figures are those of the release 1.2.1 top
(`pmu_top_eco`); the release 1.2 top gave the same timing, drop and power
in the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 1.5 GHz, slack at least 0 | tile +25.2 ps, top +11.2 ps (both modes) | release-121 |
| Hold at FF | slack at least 0 | tile +4.9 ps, top +8.4 ps | release-121 |
| Flat timing across the levels | slack at least 0 | setup +20.4 ps (func SS), hold +4.7 ps (FF), shift +261.0 and +4.7 ps | release-121 (`make eco-checks`) |
| Uncertainty | 20 ps setup, 8 ps hold | held by the sdc check at every level | release-121 |
| Lane input delay | 300 ps | met at the tile, at the top and flat | release-121 |
| AHB-Lite and AXI4 port delays | 360 ps and 330 ps | met | release-121 |
| Skew over all counter flops of the eight tiles | at most 120 ps | 28.5 ps at SS, 42.7 ps at FF | release-121 (`make eco-checks`) |
| SLVT share | at most 25% | tile 5.4%, top 9.9% | `check_slvt` on the final DEFs, release-121 |
| Tile utilization | 68% of the L-shaped core | 67.8% with the spares | `check_tile_floorplan`, release-121 |
| Die area | tile at most 10,400 um2, top at most 108,100 um2 | 10,325 um2 (115.88 x 89.10 um), 107,473 um2 (543.78 x 197.64 um) | release-121 |
| Top channels | at most 12 um | 10.8 um | `check_top_floorplan`, release-121 |
| Static IR drop at peak | tile 0.6%, top 1.8% | tile 0.395%, top 1.506% | release-121 |
| Static IR drop of both levels at 1.25 times peak | 3% per rail | VDD 2.324%, VSS 2.335% (estimate) | release-121, `doc/ir_report.rst` |
| Trigger to shadow load | at most 4 cycles, equal in every tile | 4 in every tile | bench `workload` |
| Drain of one snapshot | at most 400 cycles | 392 | bench `workload` |
| Trigger every 512 cycles at peak | no skipped snapshot | 0 skipped | bench `workload` |
| Placed cells | about 310,000 | 271,857 (8 x 30,859 + 24,985), of which 2,948 spares, 2 of them used | release-121 |
| Mutants caught | 85% general, 70% control | tile 90% and 90%, top 86.7% and 90% | release-121 |
| Coverage | 90% of lines and branches | tile 97.4% and 97.6%, top 99.35% and 98.94% | release-121 |
| Scan and reset | every chain shifts, no unknown output after reset | 8 + 16 chains shift (64,762 flip-flops at the top), four-state runs pass on every netlist | release-121 (`make scan-shift fourstate eco-checks`) |
| Spare cells | about 1% of each level, a register within about 25 um of one | tile 1.0%, top 1.9%; farthest register 13.5 and 20.8 um | `check_*_floorplan`, release-121 |
| Revision | ID bits 7:0 from tie cells | 0x03 (release 1.2: 0x02) | `check_top_floorplan --revision`, bench `registers`, release-121 |
| Writer stop | WRITER_EN 0 from edge b+3 after an error in cycle b | as the manual states, in the bench run `writer` and every run's check of `awvalid` | release-121 |
| Change: cells added, removed, moved and resized | none | none | release-121 (`pmu_top_eco`, frozen) |
| Change: nets routed again | at most 9, derived in `signoff/pmu_top_eco.toml` | 9 | release-121 (`pmu_top_eco`, frozen) |
| Change: masks above M4, base layers, pins, outline, clock tree | unchanged | unchanged; V1, M2, V2 and M3 changed | release-121 (frozen, `make eco-check`) |
| Change: WRITER_EN data input | slack at least 0 | setup +25.0 ps at SS (+41.0 in 1.2), hold +25.2 ps at FF (+20.2) | release-121 (`make eco-check`) |

The tile has 96 counters, the largest count that the drain limit allows,
and places 30,551 cells of its function against the planned 36,000; the
top's own logic synthesizes to 12,160 cells against the planned 22,000 and
places 24,501 with its buffers. No logic was added to reach a size. Power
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
and mutants) of both levels and of the release 1.2.1 top beside the layout
chain and the self-tests of the own checks. The layout chain runs the
counter wrap test and the four-state reset check, the flow of both levels
through detailed routing and the ECO, the own floorplan, spare, chain, SLVT
and scan checks, the early constraint checks, the sign-off layout and
timing checks (a miss fails unless `signoff/pending` lists it), the
equivalence of the last netlists with the RTL and the four-state runs of
the routed netlists, and then the metal change of release 1.2.1 with its
own checks, its early, layout and [frozen] sign-off checks, its
equivalence and its four-state run. The function parts run at 5 threads
each and each layout step at 6. In run `ci-121c`, `bash .ci/run` on a
clean checkout of commit 3b19549 with `build/` empty and an empty `HOME`
passed in 1,425 s (23.8 min) with nothing else running.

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
`scripts/selftest_checks.sh` shows each floorplan, spare and SLVT check
failing on a bad input, and `scripts/selftest_eco.sh` each check of the
release 1.2.1 change's scripts; CI runs both.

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
