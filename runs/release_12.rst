Release 1.2
===========

Release 1.2 is an all-layer base. The fill-level interrupt of release 1.1
is in the RTL, ID bits 7:0 read the revision 0x02 from tie cells, and both
levels carry spare cells (Specification, Spare cells and Revision field).
Both levels were laid out again from the merged RTL. The runs below decided
the layout. Each ran in the project's build folder unless it is named as a
clean checkout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Outcome
   * - spares-place
     - cbee6a6
     - placement of both levels with the first spare script
     - tile: 22 clusters, every register within 17.1 um; top: 62 full
       clusters (5% of its cells), since its 594 registers outside the
       west column spread along the lane strips
   * - tile-15
     - cbee6a6, with the tile's count set to 14 and left uncommitted
     - tile to its routed ECO
     - 5,035.1 um2, 68.04% of the core
   * - tile-12
     - c528211
     - tile to its routed ECO, 12 spread clusters
     - 5,053.9 um2, 68.30%: the tree and route stages added 40 um2 more
       than in release 1.1, most of it hold buffers
   * - tile-hold-cells
     - dd168d1
     - the same, with the delay cells free for hold
     - 4,974.0 um2, 67.2%
   * - tile-22
     - 139598a
     - 22 clusters with the delay cells; floorplan check, sign-off
     - 67.8% but 11 cells of groups 5 and 7 outside their region; the ECO
       then set them back (17634ee), 67.76%, SIGNOFF PASS (28)
   * - top-skip
     - 139598a, ECO of 63e48ce
     - top to its routed ECO on those tile views
     - -19.3 ps at SS on ``trig_in`` into ``u_trigger.tile_skip_q[7]``;
       the register relocation closed it at +11.2 ps, but 16 M6 spacing
       faults stood at tile 2's west edge
   * - top-phase
     - 94135f0
     - top with the tile array at the strap phase of release 1.0
     - 0 router faults, +11.3 ps and +8.3 ps after the ECO; own checks
       pass
   * - top-slew
     - 94135f0
     - whole sign-off of the top
     - SIGNOFF FAIL: 45 pins at 258.5 ps against the 250 ps slew limit on
       one net of 44 buffers, which the flow's timing held at the limit;
       and the record check, which held release 1.1's figures
   * - top-record-12
     - a12db8a
     - the top with slew repairs 10% below the limit, ``signoff run
       --record``
     - SIGNOFF PASS (29 checks), figures recorded in ``runs/signoff.csv``
   * - tile-record-12
     - 45f15f7, the tile's DEF of run release-12 (f7ee8f68)
     - ``signoff run --record`` of the tile, after the release run
     - SIGNOFF PASS (27 checks), figures recorded in ``runs/signoff.csv``
   * - release-12
     - a12db8a, and 804dd48 during the top's sign-off
     - ``make signoff`` from a clean checkout, then ``signoff run
       --release`` of both levels and ``make handoff`` twice
     - see below

Spare cells
-----------

The first script chose cluster points among the registers, farthest first,
until every register was within 20 um. The tile's registers fill its core,
and 22 clusters covered them within 17.1 um. At the top 594 of 3,676
registers stand outside the west column, most of them the configuration
stages, spread along the lane strips and channels, and 62 clusters of 14
cells were needed, 5% of the top's cells. The top now gives a reach cluster
of 6 cells to a point with fewer than 48 registers within reach, and the
extra clusters for the AHB slave and the writer stand at the middle of
their registers. The script also spreads the points before it tests the
reach, which lets fewer clusters cover the tile.

The tile's outline is at its limit, so the spares must fit below its 68%
utilization with the rest of its cells. Its cells filled 5,003.6 um2 in
release 1.1, which left 28 um2 for them:

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters
     - Spare area
     - Cells at placement
     - Cells routed
     - Utilization
   * - release 1.1
     - none
     - 0
     - 4,833.2 um2
     - 5,003.6 um2
     - 67.6%
   * - tile-15
     - 15
     - 24.3 um2
     - 4,852.6 um2
     - 5,035.1 um2
     - 68.04%
   * - tile-12
     - 12
     - 19.4 um2
     - 4,852.6 um2
     - 5,053.9 um2
     - 68.30%
   * - tile-hold-cells
     - 12
     - 19.4 um2
     - 4,852.5 um2
     - 4,974.0 um2
     - 67.2%
   * - tile-22
     - 22
     - 35.6 um2
     - 4,868.7 um2
     - 5,013.9 um2
     - 67.76%

Fewer spares did not help, because the hold repair after the tree and at
global routing varied by more than the spares' area (262 hold buffers at
global routing in run tile-12 against 170 in release 1.1). With the
platform's delay cells free for hold, which give more delay in less area
than a ``BUFx2``, the tile holds 1% of its cells as spares and stays below
68%.

Strays
------

In run tile-22 the floorplan check failed: the repairs after the fences
are released had moved 10 cells of group 5 across the middle line and one
inverter of group 7 from x = 96 to x = 48 um, towards its loads in groups
3 to 5. The tile's ECO now counts such cells as misses, sets each 2 um
inside its region and routes its nets again:

.. code-block:: text

   eco before: setup 24.9 ps (0.0 total), hold 4.4 ps, slew 0, capacitance 0, fanout 0, strays 11
   eco: 35 cells changed, 24 nets routed again
   eco after round 1: setup 22.2 ps (0.0 total), hold 5.8 ps, slew 0, capacitance 0, fanout 0, strays 0

Top
---

The top's own cells grew with the fill level and the spares, so its
computed die came out 1.08 um wider. In run top-skip global placement put
``u_trigger.tile_skip_q[7]`` at the north die edge beside its tile pin,
235 um from ``trig_in``. Its input missed setup by 19.3 ps at SS while its
output kept 299 ps, and no sizing or buffering closed it. The top's ECO
now moves such a register beside the driver of the buffers that serve its
input alone, removes those buffers and repairs again. It closed that path
at +11.2 ps in two rounds. The same run left 16 M6 spacing faults at tile
2's west edge, in its base route too, where the wider die had moved the
tile array against the top's M5 and M7 straps. The die width is now rounded
down to the straps' phase of release 1.0, which gave the die of release 1.1
back (543.78 x 197.64 um) and a route with no fault. In that layout the
relocation was not needed.

The revision's tie cells were first replaced by the floorplan's tie repair,
which builds a tie cell for each load and removes the rest. The top's
floorplan now marks the 16 cells and 8 nets dont_touch before that repair
and before the dead-logic sweep (review row R27).

Release run
-----------

Run ``release-12`` is a clean checkout of a12db8a with an empty ``build/``.
Commit 804dd48, which holds only the top's recorded figures in
``runs/signoff.csv``, was taken in while the top's sign-off ran, since the
record check of the top held the figures of release 1.1 (run
``top-record-12`` recorded them from the same layout, whose DEF the two
builds gave byte for byte: 3ab7cd77). ``make signoff`` gave SIGNOFF PASS
for ``pmu_tile`` (28 checks) and ``pmu_top`` (30 checks), and every step
passed, in 2,845 s with the record run beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - tile setup, SS
     - +17.9 ps
     - +25.2 ps
   * - tile hold, FF
     - +4.2 ps
     - +4.9 ps
   * - tile cells, utilization
     - 30,745, 67.6%
     - 30,859 with 308 spares, 67.8%
   * - top setup, SS
     - +13.9 ps (ECO'd top)
     - +11.2 ps
   * - top hold, FF
     - +8.2 ps
     - +8.4 ps
   * - top cells
     - 25,819
     - 24,985 with 484 spares
   * - flat setup, func SS
     - +7.4 ps
     - +20.4 ps
   * - flat hold, FF
     - +4.3 ps
     - +4.7 ps
   * - counter skew, SS and FF
     - 31.6 and 33.1 ps
     - 28.5 and 42.7 ps
   * - top IR drop at peak
     - 1.494%
     - 1.506%
   * - tile IR drop at peak
     - 0.410%
     - 0.395%
   * - power at peak
     - 181.9 mW
     - 181.6 mW

The scan shift ran through 8 + 16 chains (64,762 flip-flops at the top,
with 196 spare flip-flops off them), the four-state runs passed on the RTL
and on every netlist of both levels, and synthesis and layout were proved
equivalent to the RTL at both levels. The tile's GDS is 91f381df and its
DEF f7ee8f68; the top's GDS is fa31e6ea and its DEF 3ab7cd77.

``signoff run --release`` then gave SIGNOFF PASS for ``pmu_tile`` (607 s)
and ``pmu_top`` (1,714 s). A first top run beside the tile's ended with
its power and IR checks unable to read the tile's report, which the tile's
own run had emptied when it started; the top ran again once the tile's
had ended. ``make handoff RUN=release-12`` wrote both levels' files, and
the handed-off GDS are the judged ones (91f381df and fa31e6ea):

.. code-block:: text

   handoff: build/handoff written, run release-12, commit 804dd48: pmu_tile.gds, pmu_tile.def, ...
   handoff: build/handoff already holds these files, run release-12, commit 804dd48
   make: Nothing to be done for 'tile-eco'.
   make: Nothing to be done for 'tile-views'.
   make: Nothing to be done for 'top-eco'.
   make: Nothing to be done for 'top-views'.

DRC windows
-----------

The DRC deck ran on the default draw of each die's windows in the release
runs, and on two more draws (``signoff run --only drc --seed 2`` and
``--seed 3``, each with its own ``--out``) on the same GDS files, which
the project's build gave byte for byte:

.. list-table::
   :header-rows: 1

   * - Level
     - Windows of the die
     - Each draw
     - Covered by the three draws
     - Markers judged
   * - ``pmu_tile``
     - 108
     - 36
     - 70
     - 0 in every draw
   * - ``pmu_top``
     - 1,100
     - 220
     - 410
     - 0 in every draw

Windows are counted as distinct by the content of the clip that the deck
read, with its dates zeroed. Markers of the rules that stock blocks break
too are not judged (17,165 to 18,826 in the tile's draws, 557,744 to
562,308 in the top's). About 35% of the tile's windows and 63% of the
top's have not been read by the deck.

Not checked
-----------

The four surviving mutants of the top are those of release 1.1. The
spares were placed and checked, but no change has yet been made through
them, so their use rests on the review's estimates (rows R23 to R26).

CI
--

Run ``ci-12`` is ``bash .ci/run`` on a clean checkout of 5f71048 with an
empty ``build/`` and an empty ``HOME``, with nothing else running on the
machine. It passed in 1,704 s (28.4 min), the layout chain at 6 threads
beside the function checks of both levels at 4 threads each. Release 1.1's
CI took 1,881 s with the ECO's function run among its parts (run
``ci-eco``).
