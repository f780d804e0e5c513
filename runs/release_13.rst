Release 1.3
===========

Release 1.3 is the next all-layer base of the top. The writer stop that
release 1.2.1 made in metal is in the RTL of ``pmu_ahb_slave``, ID reads
revision 0x04 from the tie cells, and the top was laid out again from the
merged RTL with its spares placed afresh. The tile's RTL did not change,
and its layout is that of release 1.2, byte for byte. The runs below
decided the top's layout. Each ran in the project's build folder unless it
is named as a clean checkout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Outcome
   * - top-13a
     - a68c945
     - top from the merged RTL to its routed ECO, sign-off slack
     - setup +12.8 ps at SS, hold -9.1 ps at FF on five registers of
       ``ahb_hwdata[0]`` (``software_trigger_q``, ``ctrl_q[0]``,
       ``interval_q[0]``, ``irq_enable_q[0]``, ``base_hi_q[0]``). The
       ECO's hold repair left them (RSZ-0064) in all three rounds.
   * - top-13b
     - d662595
     - ECO with up to four buffers ahead of the data pin of a register
       whose setup keeps 40 ps
     - sign-off setup +10.0 ps, hold +5.1 ps, but 19 pins over the 250 ps
       slew limit at SS (349.1 ps at worst) and flat hold -4.1 ps on
       ``ahb_hwdata[3]`` into ``irq_status_q[3]``, whose setup had 31 ps
   * - top-13c
     - d662595, the setup bound set to 20 ps and left uncommitted
     - the same ECO
     - the third round buffered AXI write data registers with 5 to 8 ps of
       hold, down to 1.0 ps of setup; stopped at the ECO's report
   * - top-13d
     - d662595, with RVT swaps along the hold path, uncommitted
     - ECO that slows the hold path's LVT cells to RVT before buffering
     - a swap cost 20 ps of setup for 3 ps of hold; sign-off hold +2.3 ps
       but flat hold -6.9 ps on ``irq_status_q[0]``
   * - top-13e
     - b4b9378
     - ECO that speeds the slowest cell of the setup path where no buffer
       can be paid, then buffers
     - sign-off setup +12.8 ps, hold +5.8 ps, slew within the limit; flat
       setup +13.6 ps and hold +3.2 ps in both modes; counter skew 30.4
       and 39.3 ps

Hold at the AHB data registers
------------------------------

The port budgets count from the mean clock arrival at the port registers.
At FF the AHB data registers of the slave are clocked about 40 ps after
the reference register's early arrival, because the late and early
derates of 5% apply to the whole 280 ps of insertion. A path from
``ahb_hwdata`` then needs about 55 ps of delay at FF. In top-13a five
registers of bit 0 had 46 to 50 ps, and the ECO's hold repair added
buffers elsewhere but not on them, since it keeps every path's setup
margin:

.. code-block:: text

   fail hold/func/FF: -0.009139 ns (at least 0), ahb_hwdata[0] to
        u_ahb_slave.software_trigger_q$_DFF_P_/D; 5 of 10528 endpoints miss

Four of the five had 69 to 86 ps of setup at SS and took one or two
``BUFx2`` ahead of the data pin in top-13b. The W1C bits of IRQ_STATUS are
different: their write path from ``ahb_hwdata`` is also their setup path,
with 28 to 31 ps at SS, and a buffer costs about 27 ps of setup for 12 ps
of hold. Slowing the path's LVT cells to RVT (top-13d) cost 20 ps of setup
for 3 ps of hold. The slow arc was the falling output of an ``OA332x1``
at RVT, 80 ps at SS, while the hold path rises through it. Trying that cell
in single-corner sessions gave:

.. list-table:: ``u_ahb_slave.irq_status_q[0]``, flow timing on the top-13d layout
   :header-rows: 1

   * - Cell ahead of the register
     - Setup at SS
     - Hold at FF
   * - ``OA332x1_ASAP7_75t_R``
     - 17.1 ps
     - 2.2 ps
   * - ``OA332x1_ASAP7_75t_L``
     - 36.5 ps
     - -0.3 ps
   * - ``OA332x1_ASAP7_75t_SL``
     - 46.8 ps
     - -1.1 ps
   * - the same and a ``BUFx2_ASAP7_75t_R`` at the data pin
     - 19.3 ps
     - 9.9 ps

So the ECO of top-13e gives a failing register a buffer while its setup
keeps 37 ps, and otherwise moves the slowest cell of its setup path one
threshold voltage faster (RVT to LVT, LVT to SLVT) until a buffer can be
paid, aiming at the 8 ps hold margin of the flow, since flat timing reads
these paths up to 5 ps worse than the flow's session:

.. code-block:: text

   eco: u_ahb_slave.irq_status_q[0]$_DFF_P_/D hold 11.7 ps, setup 16.2 ps after 2 buffers and 4 faster cells
   eco: u_ahb_slave.irq_status_q[3]$_DFF_P_/D hold 8.8 ps, setup 19.9 ps after 1 buffers and 2 faster cells
   eco after round 1: setup 4.3 ps (0.0 total), hold 8.5 ps, slew 0, capacitance 0, fanout 0

The slew misses of top-13b (19 pins up to 349.1 ps at SS) did not return.
Against release 1.2.1 the top keeps less hold:

.. list-table:: Top of release 1.3 against release 1.2.1
   :header-rows: 1

   * - Figure
     - 1.2.1 (run release-121)
     - 1.3 (run top-13e)
   * - setup at SS, sign-off
     - +11.2 ps
     - +12.8 ps
   * - hold at FF, sign-off
     - +8.4 ps
     - +5.8 ps
   * - flat setup, func SS
     - +20.4 ps
     - +13.6 ps
   * - flat hold, FF
     - +4.7 ps
     - +3.2 ps
   * - flat shift setup at SS
     - +261.0 ps
     - +299.3 ps
   * - SLVT share
     - 9.86%
     - 11.25%
   * - placed cells
     - 24,985
     - 26,783
   * - spare clusters, full and reach
     - 20 and 34 (484 cells)
     - 22 and 35 (518 cells)
   * - farthest register from a spare
     - 20.8 um
     - 20.5 um

Spares and revision
-------------------

The spares were placed afresh by the same script as in release 1.2. The
top's floorplan check on the final DEF of run top-13e:

.. code-block:: text

   FIGURE spare_clusters 57
   FIGURE spare_cells 518
   FIGURE spare_reach_clusters 35
   FIGURE spare_cluster_faults 0
   FIGURE spare_reach_max_um 20.479
   FIGURE revision_tie_distance_max_um 1.159
   FIGURE revision 0x04

The 22 full clusters are two more than in release 1.2, at the same rule.
Scan shift runs through 8 + 16 chains with 64,762 flip-flops, and the 198
spare flip-flops stay off them.

Release run
-----------

Run ``release-13`` is a clean checkout of f712f37 with its own build
folder. Commit a3202b0, which holds only the top's recorded figures of run
``record-13`` (``signoff run --record`` on the layout of top-13e), was
taken in after the tile's sign-off and before the top's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS ``pmu_tile`` (28) and ``pmu_top`` (30), every step
       passed
     - 2,875 s
   * - ``signoff run signoff/pmu_tile.toml --release``
     - SIGNOFF PASS (28)
     - 254 s
   * - ``signoff run signoff/pmu_top.toml --release``
     - SIGNOFF PASS (30)
     - 2,147 s
   * - ``make handoff RUN=release-13``, twice
     - the first wrote both levels, the second: ``build/handoff already
       holds these files``
     -

The tile's DEF (``f7ee8f68``) and GDS (``91f381df``) are those of release
1.2, byte for byte, because its RTL, constraints and scripts did not
change and the flow repeats at a fixed thread count. The top's DEF
(``89aa12a8``) and GDS (``68a35289``) equal those of run top-13e. The own
checks of the run:

.. code-block:: text

   FIGURE flat_setup_slack_func_SS_ps 13.63
   FIGURE flat_hold_slack_func_FF_ps 3.23
   FIGURE flat_setup_slack_shift_SS_ps 299.34
   FIGURE flat_hold_slack_shift_FF_ps 3.23
   flat timing: PASS
   FIGURE skew_SS_ps 30.40
   FIGURE skew_FF_ps 39.26
   skew: PASS
   scan-shift-top: SCAN PASS: 16 chains, 64762 flops
   fourstate-top-layout: X PASS pmu_top, 595 cycles, 8 bursts, 104 write beats, drain 392 cycles
   pmu_top layout: Verdict: EQUIVALENT (exit 0)

The top's IR drop at peak is 1.482% (1.506% in release 1.2.1), both
levels at 1.25 times peak give VDD 2.346% and VSS 2.281% (estimate), and
the top's power is 181.6 mW (Power baseline of release 1.3).

DRC windows
-----------

The deck ran on the default draw of the top's windows in the release runs
and, on the same GDS (that of top-13e), in two more draws (``signoff run
--only drc --seed 2`` and ``--seed 3``, each with its own ``--out``).
Windows are counted as distinct by the content of the clip that the deck
read, with its dates zeroed.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows of the die
     - Each draw
     - Covered by the three draws
     - Markers judged
   * - ``pmu_top``
     - 1,100
     - 220
     - 407
     - 0 in every draw

Markers of the rules that stock blocks break too are not judged (556,211
to 561,424). The tile's three draws of release 1.2 (70 of 108 windows)
stand, since its GDS is the same. About 63% of the top's windows have not
been read by the deck.

Not checked
-----------

The four surviving mutants of the top are those of release 1.1. The bench
does not drive ``rst_n`` with bursts outstanding (review row R20). No
metal change has been made through the spares of release 1.3. The
release's hold at FF is 2.6 ps less than release 1.2.1's at the top and
1.5 ps less in flat timing, because of the AHB data registers above.

CI
--

Run ``ci-13`` is ``bash .ci/run`` on a clean checkout of 85f15e2 with an
empty ``build/`` and an empty ``HOME``, with nothing else running on the
machine. It passed in 2,009 s (33.5 min), over the 30 minutes aimed at.
The layout chain ended after about 25 minutes. The top's function run
ended last: the sign-off command's mutant check compiled its bench from
the first to the 29th minute, one C++ file of 22 MB taking most of it,
beside the mutant proofs (16 minutes). Run ``ci-13b`` on 0d7bfa2 gave the
top's function run seven threads and the tile's two. It passed in
2,093 s, since neither the compile nor the proofs use more threads, and
the change was taken back.
