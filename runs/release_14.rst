Release 1.4
===========

Release 1.4 recovers power at the peak workload with three clock gating
changes (Specification, Clock gates, Drain and Power), revision 0x05, and
both levels laid out again from the new RTL with their spares placed
afresh. The testbench of release 1.3 is unchanged. The runs below decided
the layouts. Each ran in the project's build folder or in a clone of its
own commit with a build folder of its own, unless it is named as a clean
checkout. Power figures of each change are in the record Power of release
1.4.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Outcome
   * - top-14-l1
     - the top's RTL and scripts of 332bf8a at revision 0x04, tiles of
       release 1.3
     - top with the SRAM clock gates, to its routed ECO, sign-off power
     - flow setup -24.9 ps at SS on ``trig_in`` and ``axi_wready`` paths,
       whose registers were clocked up to 94 ps before the mean arrival
   * - tile-14-l2, tile-14-l3
     - a16043e and a8f8692, each with the chain-end names of 2d7620c
     - tile with the upper accumulator gates, then with the drain by group,
       sign-off power and slack
     - 12.088 and 8.543 mW, setup +19.9 and +24.2 ps, hold +8.9 and
       +6.1 ps, on a die that the outline script had sized from the larger
       cell area (117.936 x 90.720 um, 10,699 um2, over the limit)
   * - top-14a
     - 9b2ffc9
     - top with the port registers brought to the mean arrival after the
       tree, tiles of tile-14-l3
     - sign-off setup +22.0 ps, hold -0.8 ps at FF on ``ahb_hwdata[0]`` to
       ``interval_q[0]``, which the flow's session read at +8.1 ps
   * - top-14b
     - cdc9ce0
     - the same with 16 ps of hold kept by the repairs
     - setup +10.4 ps, hold +12.0 ps
   * - tile-14d, tile-record-14
     - 46b1ccb to d3b6833
     - tile with the shared carry chain, sizing on paths with slack after
       the tree, the die held to the limit; whole sign-off with
       ``--record``
     - SIGNOFF PASS (27), 8.386 mW, setup +22.6 ps, hold +8.0 ps,
       68.8% utilization
   * - top-14c
     - cdc9ce0, tiles of tile-14d
     - top, sign-off slack
     - setup -1.1 ps on ``axi_wready`` to ``wdata_q[140]``, hold +15.7 ps
   * - top-14d, top-record-14
     - 1eb470f
     - the same with 16 ps of setup kept by the repairs; whole sign-off
       with ``--record``
     - setup +16.1 ps, hold +16.7 ps; whole sign-off SIGNOFF FAIL on the
       mutants alone (76.7%), 95.833 mW, IR drop 0.723%

Tile area
---------

The first tile layouts with the new RTL placed 5,166 um2 of cells, 152 um2
more than release 1.3, where the specification had estimated 61 um2. The
outline script sized the die from the cell area, which took it to 10,699
um2, over the specification's limit of 10,400 um2. The script now takes
rows off in pairs until the die fits, which gives release 1.3's outline
of 115.884 x 89.100 um, so the utilization target is judged in that
outline.

Synthesis showed 1,830 more inverters than release 1.3, on the flip-flops'
inverted outputs. The upper bits' incrementer and the wrap flag each had
their own carry chain, so the counter now forms one 25-bit sum of the
upper bits and the low byte's carry, whose top bit is the wrap flag.
That took 67 um2 off the synthesized tile (4,274.5 to 4,207.9 um2). A
recovery step after the tree's repairs then sizes down cells on paths
with slack, within the 10 ps setup margin, which took about 50 um2 off the
routed cells.

.. list-table::
   :header-rows: 1

   * - Tile
     - Synthesized cells
     - Routed cells
     - Utilization in 115.884 x 89.100 um
   * - release 1.3
     - 4,137.4 um2
     - 5,013.9 um2
     - 67.8%
   * - tile-14-l3
     - 4,274.5 um2
     - 5,166.0 um2
     - 69.8%
   * - tile-14d
     - 4,207.9 um2
     - 5,093.0 um2
     - 68.8%

The tile stays 0.3 points over the band of 67.5 to 68.5% that the release
keeps. The review's remaining measure, one upper gate for each pair of
counters (review row P6), would take about 17.5 um2 off and was not tried.

Hold and setup at the top
-------------------------

Release 1.3 read its AHB data registers as clocked 40 ps after the arrival
that their budgets count from. On the layout of release 1.3 the port
registers of each group lie within 5 ps of the mean arrival at FF. The
40 ps is the 5% early derate on the reference register's insertion and
the 5% late derate on the capture register's, with no reconvergence
credit between an input delay and its capture, about 10% of 270 ps at FF,
and no tree removes it. In top-14a the failing path was:

.. code-block:: text

   fail hold/func/FF: -0.000771 ns (at least 0), ahb_hwdata[0] to
        u_ahb_slave.interval_q[0]$_DFFE_PP_/D; 2 of 10536 endpoints miss

The capture register there was clocked at 273.4 ps against a mean of
275.0 ps, so the tree was right, but the flow's ECO, which loads both
corners in one session, read the same path at +8.1 ps and the flow's own
one-corner timing at +2.9 ps. The flow's repairs now keep 16 ps of hold
and 16 ps of setup (top-14b, top-14c and top-14d). In top-14b the ECO
still gave ``interval_q[0]``, ``irq_enable_q[0]`` and ``base_hi_q[0]`` one
buffer each at their data pin, as in release 1.3. In top-14d, the release
layout, its hold repair on the routed top added 76 buffers, as the ECO of
every release does after detailed routing, and no register needed a
buffer or a faster cell at its data pin.

The tree builder had put the trigger's decision registers, which stand
beside their tiles across the die, on leaves up to 30 ps from the mean,
and ``trig_in`` missed setup by 22.5 ps. After the tree is built, each leaf
of port registers more than 8 ps from the mean is now fed from higher in
the tree or delayed by buffers in front (``flow/pmu_top/cts.tcl``).
``make top-port-arrivals`` reports each group on the final layout, one
corner a session:

.. code-block:: text

   corner slow, 3563 registers on clk, mean 409.9 ps, from 393.8 to 432.5 ps
   group     count      min     mean      max   spread  from_mean
   ahb_in      203    405.2    410.8    432.5     27.3        0.8
   ahb_out      34    407.7    409.6    414.2      6.4       -0.4
   axi_in      264    407.9    409.7    414.3      6.4       -0.2
   axi_out     298    407.9    410.0    414.3      6.4        0.1
   rst_n        23    403.5    407.7    409.7      6.3       -2.2
   trig_in      19    403.0    410.5    418.3     15.3        0.6
   irq           1    412.6    412.6    412.6      0.0        2.6
   corner fast, 3563 registers on clk, mean 254.7 ps, from 245.1 to 269.0 ps
   ahb_in      203    250.1    254.4    269.0     18.9       -0.3
   trig_in      19    248.2    255.0    259.4     11.2        0.3

The widest AHB spread comes from one register, ``cfg_wdata_q[30]``, which
the placer set 85 um east, among the tiles' configuration branches.

.. list-table:: Top against release 1.3
   :header-rows: 1

   * - Figure
     - 1.3 (run release-13)
     - 1.4 (run top-record-14)
   * - setup at SS, sign-off
     - +12.8 ps
     - +16.1 ps
   * - hold at FF, sign-off
     - +5.8 ps
     - +16.7 ps
   * - flat setup, func SS
     - +13.6 ps
     - +19.4 ps
   * - flat hold, FF
     - +3.2 ps
     - +9.1 ps
   * - flat shift setup at SS
     - +299.3 ps
     - +262.0 ps
   * - counter skew, SS and FF
     - 30.4 and 39.3 ps
     - 39.6 and 30.9 ps
   * - mean clock arrival at the top's registers at FF
     - 263.6 ps
     - 254.7 ps
   * - SLVT share
     - 11.25%
     - 12.83%
   * - placed cells, spares included
     - 26,783
     - 25,834
   * - spare clusters, full and reach
     - 22 and 35 (518 cells)
     - 22 and 37 (530 cells)
   * - farthest register from a spare
     - 20.5 um
     - 20.7 um
   * - IR drop at peak
     - 1.482%
     - 0.723%
   * - power at the workload
     - 181.633 mW
     - 95.833 mW

The hold and setup margins of 16 ps added 495 hold buffers at global
route (4,957 against 4,462 in top-14a), and the top's own cells still take
9.704 mW against 9.788 mW in release 1.3.

Mutants
-------

The top's whole sign-off run catches 23 of its 30 drawn mutants (76.7%,
against 85%) and 18 of 20 control mutants. The testbench is locked for
this release, so the miss stands in ``signoff/pending`` with its reason:

.. code-block:: text

   0,all,survived,,"rtl/pmu_counter.sv:29: the value after 'end else if (load) begin' stuck at 0, in the logic of u_tile0.u_group4.g_slice[5].u_slice.u_counter.wrap"
   4,all,survived,,"rtl/pmu_tile_ring.sv:154: bit 59 of 'group_heads[g] & {BEAT_WIDTH{group_q[g]}}' stuck at 0 ..."
   8,all,survived,,rtl/pmu_tile_trigger.sv:41: u_tile3.u_trigger.busy stuck at 0
   12,all,survived,,"rtl/pmu_ring_rx.sv:87: bit 26 of 'drain_cycles_q + 32'd1' stuck at 0 ..."
   16,all,survived,,"rtl/pmu_record_ram.sv:20: '~rst_n' inverted in 'write_enable | ~rst_n' ..."
   19,all,survived,,"rtl/pmu_counter.sv:26: the value after 'if (rst) begin' stuck at 0, in the logic of ... u_counter.wrap"
   22,all,survived,,"rtl/pmu_counter.sv:21: ... u_counter.upper_sum[15] stuck at 0 (Yosys's $add, pin Y, bit 15 of 25)"

The tile's run catches 27 of 30 (90%) and 19 of 20 control mutants. Its
three survivors lie in the new counter and gate logic: a wrap flag stuck
at 0 and a wrap's reset condition stuck at 1, since no run counts to
2^32, and an upper gate's enable stuck at 1, which changes power only.

Testbench and model
-------------------

The testbench files (``tb/pmu_stim_pkg.sv``, ``tb/pmu_tile_tb.sv``,
``tb/pmu_top_tb.sv``) and the bench runs in ``designs/*.json`` are those of
release 1.3, and ``signoff lock`` compares them with the locked copies. The
model changes only in its revision constant, ``git diff 0d478b4 HEAD --
model/ tb/``:

.. code-block:: text

   --- a/model/pmu_ref_pkg.sv
   +++ b/model/pmu_ref_pkg.sv
   @@ -48,7 +48,7 @@ package pmu_ref_pkg;
   -  localparam logic [7:0] ID_REVISION = 8'h04;
   +  localparam logic [7:0] ID_REVISION = 8'h05;

DRC windows
-----------

The deck ran on the default draw of each level's windows in the record
runs, and on the same GDS in two more draws (``signoff run --only drc
--seed 2`` and ``--seed 3``, each with its own ``--out``). The release
layouts' GDS are the same, byte for byte (tile ``81f5b876``, top
``c28d81d8``). Windows are counted as distinct by the content of the clip
that the deck read, with its dates zeroed.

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
     - 71
     - 0 in every draw
   * - ``pmu_top``
     - 1,100
     - 220
     - 414
     - 0 in every draw

Markers of the rules that stock blocks break too are not judged (17,536
to 19,153 in the tile, 561,029 to 566,389 at the top). About 62% of the
top's windows and 34% of the tile's have not been read by the deck.

Release run
-----------

Run ``release-14`` is a clean checkout of 79abb3a with its own build
folder. ``make signoff`` ran beside the two DRC draws of the top and, from
its top sign-off on, beside the ``--release`` runs of both levels, each
with its own ``--out``, which were started early so that the release would
end within the session. The machine's load reached 38 on 15 cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS ``pmu_tile`` (28), SIGNOFF OPEN ``pmu_top`` (29 passed,
       mutants open); every own step passed but ``formal``, whose drain
       comparison (444 s on an idle machine) ran past its 600 s time-out
     - 5,792 s
   * - ``make formal``, again on the same checkout
     - the drain comparison ran past 600 s again, at a load of 23; the
       other 11 lines passed
     - 601 s
   * - ``signoff run signoff/pmu_tile.toml --release --out build/release_tile``
     - SIGNOFF PASS (28)
     - 829 s
   * - ``signoff run signoff/pmu_top.toml --release --out build/release_top``
     - SIGNOFF FAIL (29 passed), the mutant check failing, since a release
       run allows no pending row
     - 4,054 s
   * - ``make handoff RUN=release-14``, twice
     - the first wrote both levels, the second: ``build/handoff already
       holds these files``; the top's MANIFEST names its judging run as
       SIGNOFF OPEN
     -

The time-outs of the proofs were widened to three to five times their idle
run time in 073e76b, after the release commit, and CI run ``ci-14d`` ran
them on that commit (CI below). The layouts of the run equal those of the
record runs, byte for byte (tile DEF ``00f5bd02`` and GDS ``81f5b876``, top
DEF ``1d50ae27`` and GDS ``c28d81d8``). The own checks of ``make signoff``:

.. code-block:: text

   FIGURE flat_setup_slack_func_SS_ps 19.39
   FIGURE flat_hold_slack_func_FF_ps 9.09
   FIGURE flat_setup_slack_shift_SS_ps 262.04
   FIGURE flat_hold_slack_shift_FF_ps 9.09
   flat timing: PASS
   FIGURE skew_SS_ps 39.58
   FIGURE skew_FF_ps 30.87
   skew: PASS
   scan-shift-top: SCAN PASS: 16 chains, 64850 flops
   fourstate-top-layout: X PASS pmu_top, 595 cycles, 8 bursts, 104 write beats, drain 392 cycles
   pmu_top layout: Verdict: EQUIVALENT (exit 0)
   counters-check: N = 88 refused
   MISS  drain_bmc timed out after 600 s
   FORMAL FAIL

CI
--

Run ``ci-14d`` is ``bash .ci/run`` on a clean checkout of 073e76b with an
empty ``build/`` and an empty ``HOME``. It passed in 3,128 s (52.1 min),
over the 45 minutes allowed; the top's ``--release`` run shared the
machine for its first 20 minutes. The top's mutant check ended last, at
3,126 s, with its open row; the formal proofs passed with the widened
time-outs. Run ``ci-14a`` on 1eb470f failed on the top's mutants (76.7%)
in 2,668 s beside the top's record run, before the pending row was
written. Runs ``ci-14b`` and ``ci-14c`` on 79abb3a were stopped, the first
after 50 minutes at a load of 22, the second once its drain proof had run
past the 600 s time-out.
