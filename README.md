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

![Routed top of release 1.1: the west column with the SRAMs and the top's logic, and the eight tiles in two rows](doc/pmu_top.png)

## Status

Release 1.1 is signed off at both levels. It is release 1.0.1 with a
buffer-level interrupt (FILL_LEVEL at 0x048, IRQ_STATUS and IRQ_ENABLE bit
3), made as a functional ECO on the routed top of release 1.0.1. The tile,
its views and every top cell that the change does not touch are those of
release 1.0.1, and the frozen design's RTL and scripts are unchanged, so
`make` still builds release 1.0.1 and signs it off. The change is a patch
in `eco/` that make applies to a copy, a layout ECO in
`flow/pmu_top/eco_fill_*.tcl`, and a sign-off configuration of its own,
`signoff/pmu_top_eco.toml`, with the top's locked limits, a [frozen] table
and its own targets.

In run `release-11`, `make signoff` from a clean checkout rebuilt both
levels of release 1.0.1 and the ECO, gave SIGNOFF PASS for `pmu_tile`,
`pmu_top` and `pmu_top_eco`, and every own check passed (5,087 s, with
other runs on the machine). The checkout began at commit 168f86b and took
in, before the ECO's steps ran, the commits up to a9b8b08 (the Makefile's
ECO sign-off step and the testbench patch), and, while the ECO's sign-off
ran, a14a844, which holds its recorded figures. `signoff run --release`
on all three then gave SIGNOFF PASS, and `make handoff` handed off the
ECO'd top with the unchanged tile, byte-identical copies of the files that
sign-off judged. `signoff/pending` is empty. The ECO is
described in `runs/eco_fill.rst`.

Release 1.0.1 (run `release-101`, commit e794b2d, `runs/release_101.rst`)
changed how the layouts are built and handed off. No stage of the flow
reads a sign-off run: the ECO of each level times its own extraction, made
as sign-off makes it. The GDS is streamed once for each database with its
dates set to zero, so the same database always gives the same bytes. `make
handoff` builds nothing that sign-off judges, and stops unless each level's
GDS, DEF and netlist are the ones that its sign-off run recorded.

These points stand without failing a check:

- Placed cells are 271,779 against the planned 310,000. The tile already
  has the most counters (96) that the drain limit allows, and no logic was
  added to reach a size.
- Four mutants of the top survive, in release 1.0.1 and with the ECO,
  none reachable from its pins within a bench run: the 32-bit wrap of an accumulator (two), bit 26 of the drain
  counter and the tile's busy path (`runs/top_mutants.rst`).
- The DRC deck runs on a sample of each die's windows. Three draws on the
  layouts of release 1.0.1 together read 70 of the tile's 108 windows and
  406 of the top's 1,100, and found nothing (`runs/release_101.rst`). The
  ECO'd top was read in the default draw of 220 windows alone.
- The bench does not drive `rst_n` while bursts are outstanding with the
  memory side still running, which the interface manual forbids (review
  row R20), and it exercises the upper half of the fill-level compare only
  with levels above its small buffers.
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
| Clock, setup at SS 0.63 V 100 C | 1.5 GHz, slack at least 0 | tile +17.9 ps, top +13.9 ps (both modes; +18.5 ps in release 1.0.1) | release-11 |
| Hold at FF | slack at least 0 | tile +4.2 ps, top +8.2 ps (+9.7 ps in release 1.0.1) | release-11 |
| Flat timing across the levels | slack at least 0 | setup +7.4 ps (func SS), hold +4.3 ps (FF), shift +196.9 and +4.3 ps | release-11 (`make eco-checks`) |
| Uncertainty | 20 ps setup, 8 ps hold | held by the sdc check at every level | release-11 |
| Lane input delay | 300 ps | met at the tile, at the top and flat (worst lane +12.8 ps) | release-11 |
| AHB-Lite and AXI4 port delays | 360 ps and 330 ps | met | release-11 |
| Skew over all counter flops of the eight tiles | at most 120 ps | 31.6 ps at SS, 33.1 ps at FF | release-11 (`make eco-checks`) |
| SLVT share | at most 25% | tile 4.5%, top 11.2% | `check_slvt` on the final DEFs, release-11 |
| Tile utilization | 68% of the L-shaped core | 67.6% | `check_tile_floorplan`, release-11 |
| Die area | tile at most 10,400 um2, top at most 108,100 um2 | 10,325 um2 (115.88 x 89.10 um), 107,473 um2 (543.78 x 197.64 um) | release-11 |
| Top channels | at most 12 um | 10.8 um | `check_top_floorplan`, release-11 |
| Static IR drop at peak | tile 0.6%, top 1.8% | tile 0.410%, top 1.494% | release-11 |
| Static IR drop of both levels at 1.25 times peak | 3% per rail | VDD 2.380%, VSS 2.279% (estimate) | release-11, `doc/ir_report.rst` |
| Trigger to shadow load | at most 4 cycles, equal in every tile | 4 in every tile | bench `workload` |
| Drain of one snapshot | at most 400 cycles | 392 | bench `workload` |
| Trigger every 512 cycles at peak | no skipped snapshot | 0 skipped | bench `workload` |
| Placed cells | about 310,000 | 271,779 (8 x 30,745 + 25,819) | release-11 |
| Mutants caught | 85% general, 70% control | tile 90% and 90%, top 86.7% and 90% | release-11 |
| Coverage | 90% of lines and branches | tile 97.4% and 97.6%, top 99.3% and 98.9% | release-11 |
| Scan and reset | every chain shifts, no unknown output after reset | 8 + 16 chains shift (chain 2 of the top 4,131 flip-flops), four-state runs pass on every netlist | release-11 (`make scan-shift eco-checks`) |
| ECO: cells added and removed | at most 1,200 and 450 | 1,099 and 443 | release-11 (`pmu_top_eco`, frozen) |
| ECO: unchanged cells moved or resized | none | none | release-11 (`pmu_top_eco`, frozen) |

The top's figures are those of the ECO'd top of release 1.1; release
1.0.1's are in `runs/release_101.rst`. Run `release-11` is `make signoff` from a clean checkout and `signoff
run --release` of all three configurations on its layouts. The tile's
layout and the top of release 1.0.1 are those of release 1.0 (runs
`release`, `release-build` and `release-101`). The tile has 96 counters, the largest
count that the drain limit allows, and places 30,745 cells against the
planned 36,000; the top's own logic synthesizes to 12,437 cells with the
ECO's patch against the planned 22,000 and places 25,819 with its buffers. No logic was added to reach a
size. Power at the peak workload is 15.9 mW for a tile and 181.9 mW for
the whole block (181.7 mW in release 1.0.1), an estimate, since the SRAMs have a typical view only and
each counts at its own power plus the 3 mW that the specification
assumes. The IR drop of both levels together at 1.25 times peak power, and
the timing of each mode and corner, are in `doc/ir_report.rst` and
`doc/timing_report.rst`.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (design, bench, coverage
and mutants) of both levels and of the ECO'd top beside the layout chain:
the counter wrap test and the four-state reset check, the flow of both
levels through detailed routing and the ECO, the fill-level ECO on the
routed top, the own floorplan, chain, SLVT and scan checks, the early
constraint checks, the sign-off layout and timing checks (a miss fails
unless `signoff/pending` lists it), the ECO's frozen check, the
equivalence of the last netlists with the RTL and the four-state runs of
the routed netlists. The four parts run side by side at 3, 3, 3 and 6
threads. In run `ci-eco`, `bash .ci/run` on a clean checkout of commit
bfae269 with `build/` empty and an empty `HOME` passed in 1,881 s (31.4
min) with nothing else running. With the three release sign-off runs of
run `release-11` beside it (run `ci-loaded`, commit 46525b7) it took
3,388 s. Without the ECO, release 1.0's CI took 1,486 s (run `ci-clean`).

`make signoff` rebuilds both levels of release 1.0.1 and the fill-level
ECO from the RTL to GDS, runs the whole sign-off of each and every own
check (flat timing, counter skew, scan shift, four-state reset,
equivalence, on release 1.0.1 and on the ECO'd top), and lists what
failed. `make handoff RUN=NAME` copies the signed-off GDS, DEF and
netlist of the tile and of the release 1.1 top into `build/handoff`, with
LEF, Liberty at three corners, SPEF and the SDC of each mode, and a list
of each file and the run that judged it (`TOP_RELEASE=1.0.1` hands off the
top without the ECO). It builds nothing that sign-off judges and stops
when a file differs from the one that the last whole sign-off run
recorded. `make reports RUN=NAME COMMIT=SHA` writes the IR drop report
(`doc/ir_report.rst`) and the timing report (`doc/timing_report.rst`) from
the whole sign-off runs. `make model` runs the ring protocol models,
outside CI.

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
| `eco/` | RTL, model and testbench patches of the fill-level ECO of release 1.1 |
| `tests/cases/` | unit, reset, scan and check inputs written here |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | floorplan, pins, grid, scan, clock, route, ECO and view scripts |
| `tools/` | make includes and scripts of the four tools |
| `scripts/` | own checks of targets that sign-off doesn't measure, report generators |
| `signoff/` | sign-off configurations, locked limits, pending list, report excerpts |
| `doc/` | specification, interface, integration notes, review table, IR and timing reports |
| `runs/` | table of runs and their records |

![Routed tile: the north-east notch is kept free for the cluster's thermal sensor](doc/pmu_tile.png)
