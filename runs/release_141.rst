Release 1.4.1
=============

Release 1.4.1 changes only the testbench, its runs and the records
(Testbench of release 1.4.1). The RTL, model, constraints, flow, floorplan
and ECO scripts are those of release 1.4, so the layouts are release 1.4's
and ID still reads 0x504D5505.

Layouts
-------

Run ``layout-141`` built both levels through their own checks from a clean
checkout of 3e4664a, and run ``release-141`` built them again within
``make signoff`` from a clean checkout of 2e7c0ee with an empty build folder.
Both gave release 1.4's layouts byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - release-14
     - layout-141
     - release-141
   * - tile DEF
     - 00f5bd02
     - 00f5bd02
     - 00f5bd02
   * - tile GDS
     - 81f5b876
     - 81f5b876
     - 81f5b876
   * - top DEF
     - 1d50ae27
     - 1d50ae27
     - 1d50ae27
   * - top GDS
     - c28d81d8
     - c28d81d8
     - c28d81d8

Sign-off
--------

``make signoff`` in run ``release-141`` took 5,236 s and ended with
``every step passed``. The testbench cases ran in the sign-off's bench,
coverage, gate-level and mutant checks of each level.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff``, ``pmu_tile``
     - SIGNOFF PASS, 28 checks
     - within 5,236 s
   * - ``make signoff``, ``pmu_top``
     - SIGNOFF OPEN, 29 passed, mutants open on the ``tool:`` row of
       ``signoff/pending``
     - within 5,236 s
   * - ``make signoff``, own checks
     - unit, four-state, flat timing, skew, scan shift, equivalence of
       every netlist, counter count and formal proofs all passed
     - within 5,236 s
   * - ``signoff run signoff/pmu_tile.toml --release``
     - SIGNOFF PASS, 28 checks
     - 314 s
   * - ``signoff run signoff/pmu_top.toml --release``
     - SIGNOFF FAIL, 29 passed, mutants failed, since a release run
       allows no open item
     - 3,710 s
   * - ``make handoff RUN=release-141``, twice
     - the first call wrote both levels, the second did nothing
     -

The top's MANIFEST named the top as release 1.3's, since the hand-off
script had kept that number through release 1.4. bf5b8e2 corrected it,
and ``make handoff RUN=release-141`` ran twice more on that commit in the
same build folder: the first call rewrote the two MANIFESTs alone, and the
second did nothing. The top's MANIFEST names its judging run as SIGNOFF
OPEN.

The tile's ``--release`` run started once the tile's sign-off in ``make
signoff`` had ended, and the top's once the top's had, so both shared the
machine with the rest of ``make signoff`` and with CI runs ``ci-141`` and
``ci-141b``. The DRC deck read its default draw of windows, 36 of the
tile's 108 and 220 of the top's 1,100, with no judged marker. Their figures equal those of
run ``release-14`` and of ``runs/signoff.csv`` (the record check passed at
both levels): tile 8.386 mW, setup +22.6 ps and hold +8.0 ps, top 95.833
mW, setup +16.1 ps and hold +16.7 ps. Flat timing gave +19.4 ps of setup
(func SS) and +9.1 ps of hold (FF), and ``make formal`` proved every
proof, the three mutant proofs included, and saw each wrong variant fail.

.. list-table:: Function checks of run release-141
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - bench runs, together
     - 9 runs, 0.155 s
     - 12 runs, 13.301 s
   * - lines and branches covered
     - 97.6% and 97.8%
     - 99.37% and 98.97%
   * - general and control mutants caught
     - 90% and 95%
     - 76.7% and 90%
   * - gate-level runs
     - 18 of 18 items
     - 24 of 24 items

CI
--

Run ``ci-141``, ``bash .ci/run`` on a clean checkout of 776a3dc with an
empty build folder and ``HOME``, ran beside ``make signoff`` and the top's
``--release`` run and passed in 3,613 s, over the 60 minutes allowed. Its
top function run held the bench, coverage and mutant checks together, and
the mutant check began to build its mutated bench only when the bench
check's build had ended, 26 minutes in. Run ``ci-141b`` on the same commit
was stopped after 37 minutes for the same reason. Commit c3b6234 gives the
top's mutant check a sign-off run of its own in ``make ci``, and run
``ci-141c`` on it, with nothing else running, passed in 1,936 s (32.3
minutes). The top's mutant check ended last (1,932 s), beside the bench
and coverage checks (1,537 s) and the layout chain.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1932 s
   ci: 1935 s
