Release 1.0.1
=============

Release 1.0.1 changes how the layouts are built and handed off, not the
design. The ECO stage of each level no longer reads a sign-off run, the
GDS is streamed once for each database with its dates set to zero, and
``make handoff`` copies the signed-off files and checks them by hash. The
runs below are from the project's root of a clean checkout with an empty
``build/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - release-101
     - e794b2d, hand-off at 69394b6
     - ``make signoff``: both levels from the RTL to GDS, the whole
       sign-off of each, and every own check; then ``signoff run
       --release`` of both levels, ``make handoff`` twice and ``make -n``
       of the final stages
     - ``make signoff``: SIGNOFF PASS for both levels, every step passed
       (2,608 s, with other runs on the machine); ``--release``: SIGNOFF
       PASS for both levels (285 s and 1,497 s)

Same layouts as release 1.0
---------------------------

Both levels rebuilt the DEFs of release 1.0 exactly (SHA-256 bd38d30b of
the tile and 99ca2e94 of the top), so every figure of release 1.0 stands,
and sign-off gave the same ones: setup +17.9 ps (tile) and +18.5 ps (top)
at SS, hold +4.2 and +9.7 ps at FF, drop 0.410% and 1.493%. The own checks
gave the figures of release 1.0 too (flat timing +12.1 ps setup at func
SS and +7.9 ps hold at FF, skew 31.6 ps at SS and 33.1 ps at FF, scan
shift through 8 + 16 chains, four-state runs on every netlist,
equivalence of both layouts).

The ECO's own extraction
------------------------

The ECO now extracts the routed database in a session of its own, with the
cut resistances that the technology LEF leaves out (17.2 ohm for V1 to V3,
11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 above), as sign-off extracts
it. It repaired the same paths as in release 1.0 (140 cells of the tile and
1,090 of the top changed), so the layouts did not change. Its slack after
repair against sign-off's, both on the final layout:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - ECO setup
     - sign-off setup (func)
     - ECO hold
     - sign-off hold (func)
   * - tile, SS
     - +15.9 ps
     - +17.9 ps
     - +8.7 ps
     - +5.9 ps
   * - tile, FF
     - +106.0 ps
     - +105.9 ps
     - +5.4 ps
     - +4.2 ps
   * - top, SS
     - +17.3 ps
     - +18.5 ps
     - +22.4 ps
     - +22.5 ps
   * - top, FF
     - +132.7 ps
     - +131.2 ps
     - +10.0 ps
     - +9.7 ps

The ECO times the flow's mode, with ``scan_en`` free, and loads both
corners in one session, so it reads a few ps apart from sign-off, which
times each mode and corner alone. At the top the two agree within 1.5 ps,
in the tile within 3 ps. The margins that the ECO keeps (10 ps of setup
and 5 ps of hold in the tile, 10 and 8 ps at the top) cover the gap.

GDS dates
---------

In run ``release`` of release 1.0 the hand-off's second ECO streamed GDS
files whose bytes differed from those judged. With the library's and the
structures' dates set to zero, the tile GDS of runs ``release``,
``ci-clean`` and ``release-101`` are byte for byte equal (SHA-256
a617c849), and so are the top GDS of runs ``release``, ``release-build``
and ``release-101`` (12654f38). The difference was only the dates.

Hand-off
--------

``make handoff RUN=release-101`` first failed on its own fault: it held
the tile's typical Liberty view, which the top's sign-off run reads, to the
top's build stamps, which list only the views that the layout reads.
Commit 69394b6 mends the script and the Makefile, and touches no stage, so
the checkout was moved to it without a rebuild. Then:

.. code-block:: text

   handoff: build/handoff written, run release-101, commit 69394b6: MANIFEST, MANIFEST
   handoff: build/handoff already holds these files, run release-101, commit 69394b6
   make: Nothing to be done for 'tile-eco'.
   make: Nothing to be done for 'tile-views'.
   make: Nothing to be done for 'top-eco'.
   make: Nothing to be done for 'top-views'.
   make: 'build/pmu_tile/final/pmu_tile.gds' is up to date.
   make: 'build/pmu_top/final/pmu_top.gds' is up to date.

The first call rewrote only the manifests, whose commit changed, since the
files themselves were the same. The second changed nothing, and ``make
-n`` of the final stages and of both GDS files did nothing. The handed-off
GDS files are the judged ones (SHA-256 a617c849 and 12654f38).

The hand-off was seen to fail on a bad input twice. With one byte of the
final top GDS changed, it stopped with ``handoff: FAIL,
build/pmu_top/final/pmu_top.gds differs from the file that the sign-off
run in build/signoff/pmu_top judged``. With one byte of the tile GDS
changed, it stopped earlier, because the top's GDS stage reads the tile
GDS by content: ``handoff: FAIL, the final layouts are out of date with
this checkout``. Both files were put back. Putting the tile GDS back
renewed the top's GDS stamp, so ``make top-eco`` streamed the top's GDS
again from the same database, and it came out byte for byte equal to the
judged one (12654f38).

DRC windows
-----------

The DRC deck of the sign-off command runs on a draw of each die's windows.
Two further draws (``signoff run --only drc --seed 2`` and ``--seed 3``,
each with its own ``--out``) ran on the layouts of this release, the top's
on its GDS of run ``release`` of release 1.0, which differs only in its
dates:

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
     - 406
     - 0 in every draw

Windows are counted as distinct by the content of the clip that the deck
read, with its dates zeroed. Markers of the rules that stock blocks break
too are not judged by the check (17,487 to 18,333 in the tile's draws,
555,067 to 560,201 in the top's). About 36% of the top's windows and 35%
of the tile's have not been read by the deck.

The -to exceptions of the top's views
-------------------------------------

``make top-crossings`` on the final top of run release-101 lists, in both
modes, one port path into the 134 ``tref_clk`` registers
(``tref_rst_n`` into ``u_timebase.u_sync_reset.first_q``) and none out of
them. The exceptions with ``-to`` that the timing models leave out cover
only paths inside the top, so no arc of the top's Liberty and LEF is
affected (Integration, Hand-off views).
