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

**The design is not signed off.** Every sign-off check of `pmu_tile`
passes (SIGNOFF PASS, run `tile-signoff`). `pmu_top` is routed and every
sign-off check of its final layout passes (setup, hold, IR drop, DRC, LVS,
equivalence) except mutants, which are 23 of 30 caught against 26 (run
`top-record`, 28 checks passed). Of the own checks, flat timing across the
hierarchy misses by 29.3 ps of setup and 2.8 ps of hold, and the four-state
check of the stitched top finds `scan_out` unknown in functional mode.
`signoff/pending` lists each open item with its figure. The RTL was frozen
at commit 7a343e5; later RTL changes need a reason recorded in `runs/`.

## Targets and results

Figures are from the sign-off command unless the run is an own check.
Runs are described in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 1.5 GHz, slack at least 0 | tile +14.1 ps, top +4.2 ps (both modes) | tile-signoff 3c8eac3, top-final 082aece |
| Hold at FF | slack at least 0 | tile +9.8 ps, top +9.6 ps | the same |
| Flat timing across the levels | slack at least 0 | setup -29.3 ps (func SS), hold -2.8 ps (FF): **open** | hierarchy-checks 082aece |
| Uncertainty | 20 ps setup, 8 ps hold | held by the sdc check at both levels | the same runs |
| Lane input delay | 300 ps | met at the tile and at the top (flat: see above) | tile-signoff, top-final |
| AHB-Lite and AXI4 port delays | 360 ps and 330 ps | met | top-final |
| Skew over all counter flops of the eight tiles | at most 120 ps | 30.1 ps at SS, 24.1 ps at FF | hierarchy-checks (`make skew`) |
| SLVT share | at most 25% | tile 6.3%, top 12.7% | `check_slvt` on the final DEFs |
| Tile utilization | 68% of the L-shaped core | 67.7% | `check_tile_floorplan`, tile-signoff |
| Top channels | at most 12 um | 10.8 um | `check_top_floorplan`, top-final |
| Static IR drop at peak | tile 0.6%, top 1.8% | tile 0.385%, top 1.49% | tile-signoff, top-final |
| Trigger to shadow load | at most 4 cycles, equal in every tile | 4 in every tile | bench `workload` |
| Drain of one snapshot | at most 400 cycles | 392 | bench `workload` |
| Trigger every 512 cycles at peak | no skipped snapshot | 0 skipped | bench `workload` |
| Placed cells | about 310,000 | about 274,000 (8 x 30,854 + 27,400) | tile-signoff, top-final |
| Mutants caught | 85% general, 70% control | tile pass; top 76.7% and 90%: **open** | tile-signoff, top-final |
| Coverage | 90% of lines and branches | tile 97.4% and 97.6%, top 98.8% and 98.6% | the same |

The tile has 96 counters, the largest count that the drain limit allows,
and still places 30,854 cells against the planned 36,000; the top's own
logic is about 11,700 cells against the planned 22,000. No logic was added
to reach a size. Power at the peak workload is 15.9 mW for a tile and
181.8 mW for the whole block; the SRAM figures rest on the 3 mW per macro
that the specification assumes.

![Routed tile: the north-east notch is kept free for the cluster's thermal sensor](doc/pmu_tile.png)

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (design, bench and mutants)
at both levels, the counter wrap test and the four-state reset check, the
flow of both levels through detailed routing and the ECO, the own
floorplan, SLVT and scan checks, the early constraint checks on the placed
layouts, the sign-off layout and timing checks (a miss fails unless
`signoff/pending` lists it), and the equivalence of the last netlists with
the RTL.

`make signoff` rebuilds both levels from the RTL to GDS, runs the whole
sign-off of each level and every own check (flat timing, counter skew,
scan shift, four-state reset, equivalence), and lists what failed.
`make handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels in `build/handoff`. `make model` runs the ring protocol models,
outside CI.

`make ci` has not yet been timed end to end on a clean checkout. Its
longest parts are the top's bench build and mutant run (about 40 minutes
together in run `top-final`), so it takes over the 30 minutes aimed at.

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
| `flow/` | floorplan, pins, grid, scan, clock, route and ECO scripts |
| `tools/` | make includes and scripts of the four tools |
| `scripts/` | own checks of targets that sign-off doesn't measure |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and their records |
