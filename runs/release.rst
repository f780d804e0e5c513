Release 1.0
===========

The layouts of release 1.0 are those of commit ac23462. Four runs judged
them, each from the project's root of a clean checkout with an empty
``build/``:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - release-build
     - ac23462
     - ``make signoff``: both levels from the RTL to GDS, the whole
       sign-off of each, and every own check
     - tile SIGNOFF PASS; top SIGNOFF FAIL on ``record`` alone, whose row
       still held the figures of run ``top-final``; every own check passed
       (33 min 48 s)
   * - release-record
     - ac23462
     - ``signoff run signoff/pmu_top.toml --record`` on the layouts of
       release-build
     - top SIGNOFF PASS, figures written to ``runs/signoff.csv``
   * - release
     - b9e2047
     - ``make signoff`` again, then ``signoff run --release`` of both
       levels on its layouts
     - ``make signoff``: SIGNOFF PASS for both levels, every step passed
       (31 min 46 s); ``--release``: SIGNOFF PASS for both levels

Commits after ac23462 and up to b9e2047 changed only records and
documents, so every stage of release rebuilt the same layouts: the cell
counts, slack and drop below are equal in all four runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pmu_tile``
     - ``pmu_top``
   * - setup slack, SS (func and shift)
     - +17.9 ps
     - +18.5 ps
   * - hold slack, FF
     - +4.2 ps
     - +9.7 ps
   * - static IR drop at peak (limit)
     - 0.410% (0.6%)
     - 1.493% (1.8%)
   * - power at peak
     - 15.9 mW
     - 181.7 mW (estimate, SRAMs)
   * - placed cells, cell area
     - 30,745, 5,003.6 um2
     - 25,163, 3,444.8 um2
   * - die
     - 115.884 x 89.1 um, 10,325 um2
     - 543.78 x 197.64 um, 107,473 um2
   * - mutants, general and control
     - 90%, 90%
     - 86.7% (26 of 30), 90% (18 of 20)
   * - line and branch coverage
     - 97.4%, 97.6%
     - 99.3%, 98.9%

Own checks of run release-build:

.. code-block:: text

   FIGURE flat_setup_slack_func_SS_ps 12.11
   FIGURE flat_hold_slack_func_FF_ps 7.93
   FIGURE flat_setup_slack_shift_SS_ps 197.65
   FIGURE flat_hold_slack_shift_FF_ps 7.93
   FIGURE skew_SS_ps 31.63
   FIGURE skew_FF_ps 33.10
   scan-shift-tile: SCAN PASS: 8 chains, 7636 flops
   scan-shift-top: SCAN PASS: 16 chains, 64676 flops
   fourstate-top-layout: X PASS pmu_top, 595 cycles, 8 bursts, 104 write beats, drain 392 cycles
   pmu_top layout: Verdict: EQUIVALENT (exit 0)

Release runs
------------

.. code-block:: text

   SIGNOFF PASS pmu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 1313 s
         note: the deck ran on 220 of the die's 1100 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1388 s

The excerpts of both release runs are in ``signoff/reports/``. The IR drop
report and the timing report were written from them by ``make reports
RUN=release COMMIT=b9e2047``. Together the two levels drop 2.379% (VDD)
and 2.278% (VSS) at 1.25 times peak power, against 3% (estimate, since the
top's figure rests on the SRAMs' typical-only view).

``make handoff RUN=release`` then wrote the views of both levels. Its
prerequisites ran the ECO of both levels again, because the release runs
had rewritten the sign-off parasitics that the ECO reads. The ECO gave the
same DEFs as those the release runs judged (equal SHA-256), and the GDS
files differ from those judged only in the dates of their structure
headers (1,152 and 1,124 bytes, compared with ``cmp``). The manifest,
which compares SHA-256, therefore reports the top as judged with another
tile GDS. This weakness of the make rules is not mended in the release.

CI
--

In run ``ci-clean``, ``bash .ci/run`` on a clean checkout of commit
4bf962f, with ``build/`` empty and an empty ``HOME``, passed in 1,486 s.
The tile's and the top's function checks ran beside the layout chain at 4,
4 and 6 threads, and ``make handoff`` of run release ran beside them for
the first minutes. The CI run of the previous landing, with the parts
one after another, took 2,039 s.

Not checked
-----------

The DRC deck of the sign-off command runs on a sample of the windows (36
of 108 for the tile, 220 of 1,100 for the top), so its pass covers only
those. The tile's sign-off has no hardened block beneath it, and the top's
is timed on the tile's Liberty views, which flat timing bears out but the
sign-off command does not judge.
