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

![Routed top of release 1.2: the west column with the SRAMs and the top's logic, and the eight tiles in two rows](doc/pmu_top.png)

## Status

Release 1.2 is signed off at both levels. It is an all-layer base: the
fill-level interrupt of release 1.1 (FILL_LEVEL at 0x048, IRQ_STATUS and
IRQ_ENABLE bit 3) is now in the RTL, ID bits 7:0 hold a revision that reads
0x02 and comes from tie cells that metal alone can swap, and both levels
carry spare cells for changes made in metal alone. Both levels were laid
out again. The plan of the spares and the revision is in the
specification (Spare cells, Revision field), its review in
`doc/design_review.rst` (rows R22 to R29), and the runs that decided the
layout in `runs/release_12.rst`.

In run `release-12`, `make signoff` from a clean checkout of commit a12db8a
rebuilt both levels and gave SIGNOFF PASS for `pmu_tile` (28 checks) and
`pmu_top` (30), and every own check passed (2,845 s, with the top's record
run beside it). Commit 804dd48, which holds only the top's recorded
figures, was taken in while the top's sign-off ran. `signoff run --release`
then gave SIGNOFF PASS at both levels (607 s and 1,714 s), and `make
handoff` handed off byte-identical copies of the judged files; the second
call and `make -n` of the final stages did nothing. `signoff/pending` is
empty.

Releases 1.0.1 and 1.1 are rebuilt from commit 57a7712, where `make
signoff` builds release 1.0.1 and the fill-level ECO and `make handoff
TOP_RELEASE=1.0.1` hands off the top without it.

| Spare cells | Tile | Top |
|---|---|---|
| Full clusters (14 cells: 2 NAND2, 2 NOR2, 2 INV, 2 BUF, AOI21, OAI21, AOI22, XOR2, scan flip-flop, tie) | 22 | 20 |
| Reach clusters (6 cells: NAND2, NOR2, INV, BUF, AOI21, tie) | 0 | 34 |
| Spare cells | 308 (1.0% of the tile's placed cells) | 484 (1.9%) |
| Farthest register from a spare | 13.5 um | 20.8 um |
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
  410 of the top's 1,100, and found nothing (`runs/release_12.rst`).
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
  cells).

## Targets and results

Figures are from the sign-off command unless the run is an own check. Run
`release-12` is `make signoff` from a clean checkout of a12db8a and
`signoff run --release` of both levels on its layouts (`runs/release_12.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 1.5 GHz, slack at least 0 | tile +25.2 ps, top +11.2 ps (both modes) | release-12 |
| Hold at FF | slack at least 0 | tile +4.9 ps, top +8.4 ps | release-12 |
| Flat timing across the levels | slack at least 0 | setup +20.4 ps (func SS), hold +4.7 ps (FF), shift +261.0 and +4.7 ps | release-12 (`make flat-timing`) |
| Uncertainty | 20 ps setup, 8 ps hold | held by the sdc check at every level | release-12 |
| Lane input delay | 300 ps | met at the tile, at the top and flat | release-12 |
| AHB-Lite and AXI4 port delays | 360 ps and 330 ps | met | release-12 |
| Skew over all counter flops of the eight tiles | at most 120 ps | 28.5 ps at SS, 42.7 ps at FF | release-12 (`make skew`) |
| SLVT share | at most 25% | tile 5.4%, top 9.9% | `check_slvt` on the final DEFs, release-12 |
| Tile utilization | 68% of the L-shaped core | 67.8% with the spares | `check_tile_floorplan`, release-12 |
| Die area | tile at most 10,400 um2, top at most 108,100 um2 | 10,325 um2 (115.88 x 89.10 um), 107,473 um2 (543.78 x 197.64 um) | release-12 |
| Top channels | at most 12 um | 10.8 um | `check_top_floorplan`, release-12 |
| Static IR drop at peak | tile 0.6%, top 1.8% | tile 0.395%, top 1.506% | release-12 |
| Static IR drop of both levels at 1.25 times peak | 3% per rail | VDD 2.324%, VSS 2.335% (estimate) | release-12, `doc/ir_report.rst` |
| Trigger to shadow load | at most 4 cycles, equal in every tile | 4 in every tile | bench `workload` |
| Drain of one snapshot | at most 400 cycles | 392 | bench `workload` |
| Trigger every 512 cycles at peak | no skipped snapshot | 0 skipped | bench `workload` |
| Placed cells | about 310,000 | 271,857 (8 x 30,859 + 24,985), of which 2,948 spares | release-12 |
| Mutants caught | 85% general, 70% control | tile 90% and 90%, top 86.7% and 90% | release-12 |
| Coverage | 90% of lines and branches | tile 97.4% and 97.6%, top 99.3% and 98.9% | release-12 |
| Scan and reset | every chain shifts, no unknown output after reset | 8 + 16 chains shift (64,762 flip-flops at the top), four-state runs pass on every netlist | release-12 (`make scan-shift fourstate`) |
| Spare cells | about 1% of each level, a register within about 25 um of one | tile 1.0%, top 1.9%; farthest register 13.5 and 20.8 um | `check_*_floorplan`, release-12 |
| Revision | ID bits 7:0 from tie cells | 0x02 | `check_top_floorplan`, bench `registers`, release-12 |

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
and mutants) of both levels beside the layout chain: the counter wrap test
and the four-state reset check, the flow of both levels through detailed
routing and the ECO, the own floorplan, spare, chain, SLVT and scan checks,
the early constraint checks, the sign-off layout and timing checks (a miss
fails unless `signoff/pending` lists it), the equivalence of the last
netlists with the RTL and the four-state runs of the routed netlists. The
three parts run side by side at 4, 4 and 6 threads. In run `ci-12`,
`bash .ci/run` on a clean checkout of commit 5f71048 with `build/` empty
and an empty `HOME` passed in 1,704 s (28.4 min) with nothing else
running.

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
failing on a bad input.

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
