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

![Routed top: the west column with the SRAMs and the top's logic, and the eight tiles in two rows](doc/pmu_top.png)

## Status

Release 1.0.1, commit e794b2d, is signed off at both levels. In run
`release-101`, `make signoff` from a clean checkout of that commit rebuilt
both levels from the RTL, gave SIGNOFF PASS for `pmu_tile` and `pmu_top`,
and every own check passed (flat timing, counter skew, scan shift,
four-state reset, equivalence). `signoff run --release` of both levels
then gave SIGNOFF PASS on the same layouts, and `make handoff` (at commit
69394b6, which mends only the hand-off script) handed off byte-identical
copies of the files that sign-off judged. `signoff/pending` is empty. The
run is described in `runs/release_101.rst`.

Release 1.0.1 builds the layouts of release 1.0 exactly, so the figures
below are unchanged. What changed is how they are built and handed off.
No stage of the flow reads a sign-off run: the ECO of each level times its
own extraction, made as sign-off makes it. The GDS is streamed once for
each database with its dates set to zero, so the same database always
gives the same bytes. `make handoff` builds nothing that sign-off judges,
and stops unless each level's GDS, DEF and netlist are the ones that its
sign-off run recorded.

These points stand without failing a check:

- Placed cells are 271,123 against the planned 310,000. The tile already
  has the most counters (96) that the drain limit allows, and no logic was
  added to reach a size.
- Four mutants of the top survive, none reachable from its pins within a
  bench run: the 32-bit wrap of an accumulator (two), bit 26 of the drain
  counter and the tile's busy path (`runs/top_mutants.rst`).
- The DRC deck runs on a sample of each die's windows. Three draws on the
  layouts of this release together read 70 of the tile's 108 windows and
  406 of the top's 1,100, and found nothing
  (`runs/release_101.rst`).
- The sign-off adds the specified 3 mW to each SRAM's own power of 8.2 mW
  from its typical-only view, so the top's power and drop are estimates
  that err on the high side.
- The top's Liberty views leave out the exceptions written with `-to`.
  These cover only paths inside the top between `clk` and `tref_clk`, so
  no arc of its views is affected (`doc/integration.rst`).

## Targets and results

Figures are from the sign-off command unless the run is an own check.
Runs are described in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 1.5 GHz, slack at least 0 | tile +17.9 ps, top +18.5 ps (both modes) | release-101 |
| Hold at FF | slack at least 0 | tile +4.2 ps, top +9.7 ps | release-101 |
| Flat timing across the levels | slack at least 0 | setup +12.1 ps (func SS), hold +7.9 ps (FF), shift +197.7 and +7.9 ps | release-101 (`make flat-timing`) |
| Uncertainty | 20 ps setup, 8 ps hold | held by the sdc check at both levels | release-101 |
| Lane input delay | 300 ps | met at the tile, at the top and flat (worst lane +12.1 ps) | release-101 |
| AHB-Lite and AXI4 port delays | 360 ps and 330 ps | met | release-101 |
| Skew over all counter flops of the eight tiles | at most 120 ps | 31.6 ps at SS, 33.1 ps at FF | release-101 (`make skew`) |
| SLVT share | at most 25% | tile 4.5%, top 11.6% | `check_slvt` on the final DEFs, release-101 |
| Tile utilization | 68% of the L-shaped core | 67.6% | `check_tile_floorplan`, release-101 |
| Die area | tile at most 10,400 um2, top at most 108,100 um2 | 10,325 um2 (115.88 x 89.10 um), 107,473 um2 (543.78 x 197.64 um) | release-101 |
| Top channels | at most 12 um | 10.8 um | `check_top_floorplan`, release-101 |
| Static IR drop at peak | tile 0.6%, top 1.8% | tile 0.410%, top 1.493% | release-101 |
| Static IR drop of both levels at 1.25 times peak | 3% per rail | VDD 2.379%, VSS 2.278% (estimate) | release-101, `doc/ir_report.rst` |
| Trigger to shadow load | at most 4 cycles, equal in every tile | 4 in every tile | bench `workload` |
| Drain of one snapshot | at most 400 cycles | 392 | bench `workload` |
| Trigger every 512 cycles at peak | no skipped snapshot | 0 skipped | bench `workload` |
| Placed cells | about 310,000 | 271,123 (8 x 30,745 + 25,163) | release-101 |
| Mutants caught | 85% general, 70% control | tile 90% and 90%, top 86.7% and 90% | release-101 |
| Coverage | 90% of lines and branches | tile 97.4% and 97.6%, top 99.3% and 98.9% | release-101 |
| Scan and reset | every chain shifts, no unknown output after reset | 8 + 16 chains shift, four-state runs pass on every netlist | release-101 (`make scan-shift fourstate`) |

Run `release-101` is `make signoff` from a clean checkout of commit
e794b2d and `signoff run --release` of both levels on its layouts, which
are those of release 1.0 (runs `release` and `release-build`,
`runs/release.rst`). The tile has 96 counters, the largest
count that the drain limit allows, and places 30,745 cells against the
planned 36,000; the top's own logic synthesizes to 11,729 cells against
the planned 22,000 and places 25,163 with its buffers. No logic was added to reach a
size. Power at the peak workload is 15.9 mW for a tile and 181.7 mW for
the whole block, an estimate, since the SRAMs have a typical view only and
each counts at its own power plus the 3 mW that the specification
assumes. The IR drop of both levels together at 1.25 times peak power, and
the timing of each mode and corner, are in `doc/ir_report.rst` and
`doc/timing_report.rst`.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (design, bench, coverage
and mutants) of both levels beside the layout chain: the counter wrap test
and the four-state reset check, the flow of both levels through detailed
routing and the ECO, the own floorplan, chain, SLVT and scan checks, the
early constraint checks on the placed layouts, the sign-off layout and
timing checks (a miss fails unless `signoff/pending` lists it), the
equivalence of the last netlists with the RTL and the four-state runs of
both routed netlists. In run `ci-clean`, `bash .ci/run` on a clean
checkout of commit 4bf962f with `build/` empty and an empty `HOME` passed
in 1,486 s (24.8 min), with `make handoff` running beside it for its
first minutes; the three parts run side by side at 4, 4 and 6 threads. An earlier measurement of commit 7efd268 took 1,676 s with a
whole sign-off of the top running beside it at 8 threads.

`make signoff` rebuilds both levels from the RTL to GDS, runs the whole
sign-off of each level and every own check (flat timing, counter skew,
scan shift, four-state reset, equivalence), and lists what failed.
`make handoff RUN=NAME` copies the signed-off GDS, DEF and netlist of
both levels into `build/handoff`, with LEF, Liberty at three corners, SPEF
and the SDC of each mode, and a list of each file and the run that judged
it. It builds nothing that sign-off judges and stops when a file differs
from the one that the last whole sign-off run recorded. `make reports RUN=NAME
COMMIT=SHA` writes the IR drop report (`doc/ir_report.rst`) and the timing
report (`doc/timing_report.rst`) from the whole sign-off runs. `make model`
runs the ring protocol models, outside CI.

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
| `flow/` | floorplan, pins, grid, scan, clock, route, ECO and view scripts |
| `tools/` | make includes and scripts of the four tools |
| `scripts/` | own checks of targets that sign-off doesn't measure, report generators |
| `signoff/` | sign-off configurations, locked limits, pending list, report excerpts |
| `doc/` | specification, interface, integration notes, review table, IR and timing reports |
| `runs/` | table of runs and their records |

![Routed tile: the north-east notch is kept free for the cluster's thermal sensor](doc/pmu_tile.png)
