Runs
====

Each row is one run of the flow at full size, at SS for setup and FF for
hold, named by the commit that it ran on. Slack is in ps, area is the
standard-cell area in um2, and utilization is over the tile's L-shaped
core. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
     - Utilization
   * - tile-trial
     - 232c439
     - pmu_tile
     - placement
     - -21.8
     - -211.2
     - +3.4 (ideal clocks)
     - 0.094
     - not routed
     - 4,825
     - 30,394
     - 70.2%
   * - tile-signoff
     - 3c8eac3
     - pmu_tile
     - ECO on the routed tile, GDS
     - +14.1
     - 0
     - +9.8
     - 0
     - 0
     - 5,007
     - 30,854
     - 67.7%
   * - top-trial
     - 096fbb7
     - pmu_top
     - placement
     - +8.2
     - 0
     - -10.5 (ideal clocks)
     - not routed
     - not routed
     - 1,601
     - 10,827
     - 33.7% (west column)
   * - top-route
     - 8335758
     - pmu_top
     - ECO on the routed top, GDS
     - +12.8
     - 0
     - +8.3
     - 0
     - 0
     - 3,305
     - 24,917
     - 49.9% (west column)
   * - top-final
     - 082aece
     - pmu_top
     - ECO on the routed top, GDS
     - +4.2
     - 0
     - +9.6
     - 0
     - 0
     - 3,739
     - 27,400 logic, 91,544 with fill and taps
     - 49.9% (west column)
   * - top-balance
     - bdb068a
     - pmu_top
     - ECO on the routed top, GDS
     - +16.7 (flow)
     - 0
     - +8.7 (flow)
     - 0
     - 0
     - 3,389
     - 25,581 logic, 91,354 with fill and taps
     - 47.0% (west column)
   * - top-check
     - bdb068a
     - pmu_top
     - whole sign-off of top-balance
     - +15.6
     - 0
     - +8.4
     - 0
     - 18 V6 markers
     - 3,389
     - 25,581 logic
     - 47.0% (west column)
   * - stack moved, leaves moved up
     - ac23462
     - pmu_top
     - ECO on the routed top, GDS
     - +16.6 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 3,445
     - 25,163 logic, 91,553 with fill and taps
     - 47.9% (west column)
   * - release
     - b9e2047
     - both
     - ``make signoff`` from a clean checkout, ``signoff run --release``
     - tile +17.9, top +18.5
     - 0
     - tile +4.2, top +9.7
     - 0
     - 0
     - 5,004 and 3,445
     - 30,745 and 25,163 logic
     - 67.6% (tile), 47.9% (west column)
   * - release-101
     - e794b2d
     - both
     - ``make signoff`` from a clean checkout, ``signoff run --release``,
       hand-off checked by hash; the layouts of release 1.0
     - tile +17.9, top +18.5
     - 0
     - tile +4.2, top +9.7
     - 0
     - 0
     - 5,004 and 3,445
     - 30,745 and 25,163 logic
     - 67.6% (tile), 47.9% (west column)
   * - fill ECO, one-stage unread amount
     - d6185b1 (first patch)
     - pmu_top
     - functional ECO on the routed top of release 1.0.1
     - -28.9 (ECO's extraction)
     - -299
     - +9.2
     - 0
     - 0
     -
     - 1,214 added, 443 removed
     -
   * - fill ECO, two stages
     - d6185b1 (second patch)
     - pmu_top
     - functional ECO
     - +1.4 (ECO's extraction)
     - 0
     - +9.8
     - 0
     - 0
     -
     - 1,309 added, 443 removed
     -
   * - eco-record
     - a9b8b08
     - pmu_top_eco
     - functional ECO, compare in two halves, whole sign-off with
       ``--record``
     - +13.9
     - 0
     - +8.2
     - 0
     - 0
     - 3,528
     - 25,819 logic (1,099 added, 443 removed)
     - not measured
   * - release-11
     - 168f86b to a14a844
     - all three
     - ``make signoff`` from a clean checkout, ``signoff run --release``
     - tile +17.9, top +18.5, ECO'd top +13.9
     - 0
     - tile +4.2, top +9.7, ECO'd top +8.2
     - 0
     - 0
     - 5,004, 3,445 and 3,528
     - 30,745, 25,163 and 25,819 logic
     - 67.6% (tile)
   * - tile-12
     - c528211
     - pmu_tile
     - ECO on the routed tile, 12 spare clusters
     - not read
     - 0
     - not read
     - 0
     - 0
     - 5,054
     - not read
     - 68.3%
   * - tile-22
     - 139598a
     - pmu_tile
     - ECO on the routed tile, 22 spare clusters, delay cells for hold,
       whole sign-off
     - +25.2
     - 0
     - +4.9
     - 0
     - 0
     - 5,014
     - 30,859 (308 spares)
     - 67.8%
   * - top-skip
     - 139598a, ECO of 63e48ce
     - pmu_top
     - ECO on the routed top
     - +11.2 (ECO's extraction; -19.3 before)
     - 0
     - +7.8
     - 0
     - 16
     - not read
     - not read
     - not read
   * - top-slew
     - 94135f0
     - pmu_top
     - whole sign-off
     - +16.3
     - 0
     - +4.0
     - 0
     - 0
     - 3,648
     - not read
     - not read
   * - release-12
     - a12db8a (804dd48 during the top's sign-off)
     - both
     - ``make signoff`` from a clean checkout, ``signoff run --release``
     - tile +25.2, top +11.2
     - 0
     - tile +4.9, top +8.4
     - 0
     - 0
     - 5,014 and 3,430
     - 30,859 and 24,985 (308 and 484 spares)
     - 67.8% (tile)
   * - ci-12
     - 5f71048
     - both
     - ``bash .ci/run`` on a clean checkout, nothing else running: passed
       in 1,704 s
     - tile +25.2, top +11.2
     - 0
     - tile +4.9, top +8.4
     - 0
     - 0
     - 5,014 and 3,430
     - 30,859 and 24,985
     - 67.8% (tile)
   * - eco-stop-first
     - 896cf50, change scripts not yet committed
     - pmu_top_eco
     - metal change with the data's hold buffer left open, own extraction
     - -2.9 (WRITER_EN data)
     - -2.9
     - +8.0
     - 0
     - 0 (2 excused)
     - 3,430
     - 24,985 (2 spares used)
     - not measured
   * - eco-stop
     - 45e7a21
     - pmu_top_eco
     - metal change, the repair buffer skipped, nets that lose pins pruned,
       own extraction
     - +23.8 (+25.0 at WRITER_EN)
     - 0
     - +8.0
     - 0
     - 0 (2 excused)
     - 3,430
     - 24,985 (2 spares used)
     - not measured
   * - eco-record
     - 10763d3
     - pmu_top_eco
     - ``signoff run --record`` with the checks that give the recorded
       figures
     - +11.2
     - 0
     - +8.4
     - 0
     - 0
     - 3,430
     - 24,985
     - not measured
   * - release-121
     - 1cfe4ef (58510af, 1c6c95d, db2fb4d and 10763d3 taken in during the
       run)
     - all three
     - ``make signoff`` from a clean checkout, ``signoff run --release`` of
       ``pmu_tile``, ``pmu_top`` and ``pmu_top_eco``
     - tile +25.2, top +11.2
     - 0
     - tile +4.9, top +8.4
     - 0
     - 0
     - 5,014 and 3,430
     - 30,859 and 24,985
     - 67.8% (tile)
   * - ci-121
     - a237d2b
     - all three
     - ``bash .ci/run`` on a clean checkout, nothing else running: passed
       in 2,022 s, over the 30 minutes aimed at, the change's checks after
       the top's
     - tile +25.2, top +11.2
     - 0
     - tile +4.9, top +8.4
     - 0
     - 0
     - 5,014 and 3,430
     - 30,859 and 24,985
     - 67.8% (tile)
   * - ci-121b
     - 59cae9e
     - all three
     - the same, with the tile's checks beside the top's flow and the top's
       beside the change: passed in 1,848 s
     - tile +25.2, top +11.2
     - 0
     - tile +4.9, top +8.4
     - 0
     - 0
     - 5,014 and 3,430
     - 30,859 and 24,985
     - 67.8% (tile)
   * - ci-121c
     - 3b19549
     - all three
     - the same, with five threads for each function run: passed in
       1,425 s
     - tile +25.2, top +11.2
     - 0
     - tile +4.9, top +8.4
     - 0
     - 0
     - 5,014 and 3,430
     - 30,859 and 24,985
     - 67.8% (tile)
   * - top-13a
     - a68c945
     - pmu_top
     - top from the merged RTL of release 1.3 to its routed ECO, sign-off
       slack only
     - +12.8
     - 0
     - -9.1 (five AHB data bit 0 registers)
     - 0
     - 0
     - not measured
     - not measured
     - not measured
   * - top-13b
     - d662595
     - pmu_top
     - ECO with buffers ahead of failing registers' data pins
     - +10.0
     - 0
     - +5.1 (flat -4.1)
     - 0
     - 0
     - not measured
     - not measured
     - not measured
   * - top-13d
     - d662595, with RVT swaps along the hold path, uncommitted
     - pmu_top
     - ECO that slows the hold path before buffering
     - +12.8
     - 0
     - +2.3 (flat -6.9)
     - 0
     - 0
     - not measured
     - not measured
     - not measured
   * - top-13e
     - b4b9378
     - pmu_top
     - ECO with faster cells on the setup path where no buffer can be
       paid; sign-off without the function checks, three DRC draws
     - +12.8
     - 0
     - +5.8 (flat +3.2)
     - 0
     - 0
     - 3,600
     - 26,783
     - not measured
   * - bench-13
     - 3963068, the bench uncommitted (then 1672670)
     - pmu_top
     - design, bench, coverage and mutants of the release 1.3 bench
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - record-13
     - f712f37, the record uncommitted (then a3202b0)
     - pmu_top
     - ``signoff run --record`` on the layout of top-13e: SIGNOFF PASS (29)
     - +12.8
     - 0
     - +5.8
     - 0
     - 0
     - 3,600
     - 26,783
     - not measured
   * - release-13
     - f712f37 (a3202b0 taken in before the top's sign-off)
     - both
     - ``make signoff`` from a clean checkout, ``signoff run --release`` of
       both levels, ``make handoff`` twice
     - tile +25.2, top +12.8
     - 0
     - tile +4.9, top +5.8
     - 0
     - 0
     - 5,014 and 3,600
     - 30,859 and 26,783
     - 67.8% (tile)
   * - ci-13
     - 85f15e2
     - both
     - ``bash .ci/run`` on a clean checkout, nothing else running: passed
       in 2,009 s, over the 30 minutes aimed at
     - tile +25.2, top +12.8
     - 0
     - tile +4.9, top +5.8
     - 0
     - 0
     - 5,014 and 3,600
     - 30,859 and 26,783
     - 67.8% (tile)
   * - ci-13b
     - 0d7bfa2
     - both
     - the same with seven threads for the top's function run and two for
       the tile's: passed in 2,093 s, taken back
     - tile +25.2, top +12.8
     - 0
     - tile +4.9, top +5.8
     - 0
     - 0
     - 5,014 and 3,600
     - 30,859 and 26,783
     - 67.8% (tile)
   * - top-14-l1
     - 332bf8a (top at revision 0x04), tiles of release 1.3
     - pmu_top
     - routed ECO, sign-off power: 28.585 mW without the tiles, 155.615 mW with them in the breakdown
     - -24.9 (flow)
     - -372.7 (flow)
     - +8.2 (flow)
     - 0
     - 0
     - 3,690
     - 27,941
     - not measured
   * - tile-14-l2
     - a16043e with 2d7620c's chain ends
     - pmu_tile
     - routed ECO, sign-off power and slack: 12.088 mW
     - +19.9
     - 0
     - +8.9
     - 0
     - 0
     - 5,144
     - 33,583
     - 67.0% of a 117.936 x 90.720 um die
   * - tile-14-l3
     - a8f8692 with 2d7620c's chain ends
     - pmu_tile
     - routed ECO, sign-off power and slack: 8.543 mW
     - +24.2
     - 0
     - +6.1
     - 0
     - 0
     - 5,166
     - 33,727
     - 67.3% of a 117.936 x 90.720 um die (69.8% in 115.884 x 89.100 um)
   * - top-14a
     - 9b2ffc9, tiles of tile-14-l3
     - pmu_top
     - routed ECO, sign-off slack and clocks
     - +22.0
     - 0
     - -0.8
     - 0
     - 0
     - not measured
     - 27,616
     - not measured
   * - top-14b
     - cdc9ce0, tiles of tile-14-l3
     - pmu_top
     - routed ECO, sign-off slack
     - +10.4
     - 0
     - +12.0
     - 0
     - 0
     - not measured
     - 27,054
     - not measured
   * - tile-record-14
     - d3b6833 (tile-14d)
     - pmu_tile
     - ``signoff run --record``: SIGNOFF PASS (27), 8.386 mW
     - +22.6
     - 0
     - +8.0
     - 0
     - 0
     - 5,093
     - 32,395
     - 68.8%
   * - top-14c
     - cdc9ce0, tiles of tile-record-14
     - pmu_top
     - routed ECO, sign-off slack
     - -1.1
     - -3.6
     - +15.7
     - 0
     - 0
     - not measured
     - 29,563
     - not measured
   * - top-record-14
     - 1eb470f (top-14d)
     - pmu_top
     - ``signoff run --record``: SIGNOFF FAIL on mutants alone (28 passed), 95.833 mW
     - +16.1
     - 0
     - +16.7
     - 0
     - 0
     - 3,539
     - 25,834
     - not measured
   * - ci-14a
     - 1eb470f
     - both
     - ``bash .ci/run`` on a clean checkout, beside the top's record run: failed on the top's mutants (76.7%) in 2,668 s
     - tile +22.6, top +16.1
     - 0
     - tile +8.0, top +16.7
     - 0
     - 0
     - 5,093 and 3,539
     - 32,395 and 25,834
     - 68.8% (tile)
   * - release-14
     - 79abb3a
     - both
     - ``make signoff`` from a clean checkout (tile PASS, top OPEN, formal timed out under load), ``--release`` of both (tile PASS, top FAIL on its mutants), ``make handoff`` twice
     - tile +22.6, top +16.1
     - 0
     - tile +8.0, top +16.7
     - 0
     - 0
     - 5,093 and 3,539
     - 32,395 and 25,834
     - 68.8% (tile)
   * - ci-14d
     - 073e76b
     - both
     - ``bash .ci/run`` on a clean checkout: passed in 3,128 s, over the 45 minutes allowed
     - tile +22.6, top +16.1
     - 0
     - tile +8.0, top +16.7
     - 0
     - 0
     - 5,093 and 3,539
     - 32,395 and 25,834
     - 68.8% (tile)
   * - layout-141
     - 3e4664a
     - both
     - ``make tile-eco tile-views tile-checks top-eco top-checks`` from a clean checkout in 573 s: tile DEF 00f5bd02 and GDS 81f5b876, top DEF 1d50ae27 and GDS c28d81d8, as in release-14
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - bench-141-tile
     - 16e0463
     - pmu_tile
     - ``signoff run --only design,bench,coverage``: PASS with the runs ``upper`` and ``drain``, nine runs in 0.21 s; ``--only mutants``: 90% and 95%
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - bench-141-top
     - afb5ec6
     - pmu_top
     - ``signoff run --only design,bench,coverage``: PASS with the case ``fifo`` after ``reset_tref``, twelve runs in 12.8 s, 99.37% of lines and 98.97% of branches
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - mutants-p10
     - ef9a464, patience 10
     - pmu_top
     - ``signoff run --only mutants`` at patience 10 in 1,693 s: 76.7% and 90% as at patience 3, every proof still stopped at its 20 s CPU limit
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - gatesim-141
     - 51cf2aa (tile), d92535c (top), layouts of layout-141
     - both
     - ``signoff run --only gatesim``: PASS at both levels with the new runs (tile with power, 8.386 mW; top 24 of 24 items in 1,517 s)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - release-141
     - 2e7c0ee
     - both
     - ``make signoff`` from a clean checkout in 5,236 s, every step passed, layouts as in release-14 (tile PASS, top OPEN on its ``tool:`` row), ``--release`` of both (tile PASS, top FAIL on its mutants), ``make handoff`` twice, and twice more on bf5b8e2
     - tile +22.6, top +16.1
     - 0
     - tile +8.0, top +16.7
     - 0
     - 0
     - 5,093 and 3,539
     - 32,395 and 25,834
     - 68.8% (tile)
   * - ci-141
     - 776a3dc
     - both
     - ``bash .ci/run`` on a clean checkout beside release-141: passed in 3,613 s, over the 60 minutes allowed, with the top's mutant check ending last
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - ci-141b
     - 776a3dc
     - both
     - the same beside release-141's ``--release`` run of the top, stopped after 37 minutes, when the top's mutant build had just begun behind the bench check's build
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - ci-141c
     - c3b6234
     - both
     - ``bash .ci/run`` on a clean checkout with the top's mutant check in a run of its own, nothing else running: passed in 1,936 s
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - scan-en-period
     - b951e9a, the flow-mode false path from ``scan_en`` removed
     - pmu_top
     - ``make top-place``: ``u_tile4/scan_en`` missed by 212.1 ps at SS on estimated wires, since the tile's view needs the enable 388.0 ps ahead of its clock pin
     - -315.1 (flow)
     - -1,618.4 (flow)
     - -0.8 (flow)
     - not recorded
     - not routed
     - 2,644
     - 26,363
     - not measured
   * - scan-en-bound
     - b951e9a, a 4.6 ns maximum delay from ``scan_en`` in place of the false path
     - pmu_top
     - routed ECO, GDS; ``signoff run --only timing,layout,logic``: setup -9.1 ps, hold -2.1 ps and 10 slew pins over; the enable's bound met by +2,196.5 ps at SS
     - -9.1
     - -26.8 (flow)
     - -2.1
     - 0
     - 0
     - not recorded
     - not recorded
     - not measured
   * - scan-en-synth
     - b951e9a, the bound of scan-en-bound with the false path kept for synthesis
     - pmu_top
     - routed ECO, GDS; own timing: setup -4.9 ps at SS, 1 slew pin over; the enable's bound met by +2,703.4 ps at SS
     - -4.9
     - -2.9 (flow)
     - +15.0
     - 0
     - 0
     - 3,756
     - 28,762
     - not measured
   * - layout-142
     - 16be85c
     - pmu_top
     - ``make top-eco`` with the false path kept and its comments rewritten: DEF 1d50ae27 and GDS c28d81d8, as in release-14
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - release-142
     - d8de963
     - both
     - ``make signoff`` from a clean checkout in 4,589 s, every step passed, layouts as in release-14 (tile PASS, top OPEN on its ``tool:`` row), ``--release`` of both (tile PASS in 309 s, top FAIL on its mutants in 3,041 s), ``make handoff`` twice
     - tile +22.6, top +16.1
     - 0
     - tile +8.0, top +16.7
     - 0
     - 0
     - 5,093 and 3,539
     - 32,395 and 25,834
     - 68.8% (tile)
   * - ci-142
     - d8de963
     - both
     - ``bash .ci/run`` on a clean checkout beside release-142: passed in 1,934 s, the top's mutant check open on its ``tool:`` row after 1,932 s
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured

Records
-------

.. toctree::
   :maxdepth: 1

   tile_trial
   tile_signoff
   top_route
   top_final
   hierarchy_checks
   top_balance
   top_mutants
   top_grid
   release
   release_101
   eco_fill
   release_12
   eco_stop
   power_baseline
   bench_13
   release_13
   power_14
   release_14
   bench_141
   release_141
   release_142
