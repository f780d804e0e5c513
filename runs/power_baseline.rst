Power baseline of release 1.3
=============================

This is the power of both levels of release 1.3 at the peak workload,
against which the next release, which recovers power, is measured. The
tile of release 1.3 is that of release 1.2, so its baseline is the tile's
sign-off run in ``build/signoff/pmu_tile``, and the top's is its record
run ``record-13``. Every power figure here is the sign-off's own,
from its power step at SS with extracted parasitics and the activity of the
peak workload. ``scripts/power_breakdown.py`` only sorts its rows. The
shadow activity comes from a simulation of the same workload on the RTL,
which is an own run and not the sign-off's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Verdict and hashes (sha256, first 12 digits)
   * - power-tile-13
     - the tile's sign-off run ``build/signoff/pmu_tile``, report version 1.6d,
       copied aside with its final DEF before the folder is reused
     - SIGNOFF PASS, ``power_mw`` 15.879, workload ``test=peak`` over
       374.187 ns (561 cycles). DEF ``f7ee8f680982``, synthesized netlist
       ``d3314df42f7f``, ``tb/pmu_tile_tb.sv`` ``27c9e60ef78a``,
       ``tb/pmu_stim_pkg.sv`` ``e1158a2fdccb``, ``rtl/pmu_tile.sv``
       ``5bbffa558422``. Every RTL and bench file equals the head's.
   * - power-top-12
     - a copy of release 1.2's top sign-off run (``report.json``, ``power/``,
       ``activity/``) with its final DEF
     - SIGNOFF PASS, ``power_mw`` 181.590, workload ``test=workload`` over
       2107.72 ns. DEF ``3ab7cd774914``, synthesized netlist
       ``79301c501a03``, tile report ``4ae873c8e340``
   * - power-shadow-13
     - own simulation, ``make power-shadow``, head ``a68c945``
     - ``BENCH PASS`` and ``SHADOW PASS``, 561 cycles over 374.187 ns

The tile report that release 1.2's top read is no longer on disk. Its power
was given from the tile report of power-tile-13 (``--block
pmu_tile=REPORT``, sha256 ``ceafb019f6f2``), whose ``power_mw`` is the same
15.879 mW, and the sum of the top's breakdown met its ``power_mw`` to
0.0005 mW with it. The simulation read ``model/pmu_ref_pkg.sv`` of the head,
which differs from the one the tile's sign-off read only in the top's
revision and writer model. The tile's RTL, bench and stimulus are those of
the sign-off.

Classes of cells
----------------

Each row of ``power/instances.tsv`` is sorted by the Liberty files of the
same power step and by the connectivity of the run's final DEF, whose hash
must equal the one in ``report.json``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - registers
     - cells with an ``ff`` or ``latch`` group, other than clock gates
   * - clock gates
     - cells with ``clock_gating_integrated_cell``
   * - clock tree
     - buffers and inverters reached from a clocked port (``create_clock``
       in the run's ``power/mode.sdc``) through non-register cells
   * - combinational logic
     - every other cell with an output
   * - SRAMs and hardened blocks
     - cells of the run's macro Liberty, plus the power that the sign-off
       adds to them: a hardened block's own sign-off ``power_mw`` and the
       configuration's ``macro_mw`` for each instance
   * - fill, decap and tap
     - cells with no Liberty, no signal pin and no power

In the tile, the registers are grouped by the module paths that the flat
netlist keeps in their names (``$`` ends the register's name, and
``[j]`` is the generate index).

.. list-table::
   :header-rows: 1

   * - Group
     - Name pattern
     - Registers
   * - accumulators
     - ``u_groupG.g_slice[j].u_slice.u_counter.*``
     - 3,168 (``count``, ``wrap``)
   * - shadows
     - ``u_groupG.g_slice[j].u_slice.shadow[*``
     - 3,072
   * - L1 increment
     - ``u_groupG.g_slice[j].u_slice.inc_q[*``
     - 192
   * - lane select
     - ``u_groupG.g_slice[j].u_slice.select[*``
     - 384
   * - T3 load
     - ``u_groupG.g_slice[j].u_slice.load_q$*``, ``u_groupG.load_q$*``
     - 104
   * - L0 lane input
     - ``u_groupG.lanes_q[*``
     - 256
   * - ring
     - ``u_ring.*``
     - 348
   * - header and trigger
     - ``u_trigger.*``
     - 54
   * - configuration
     - ``u_regs.*``
     - 41
   * - reset and enable stages
     - ``rst_q$*``, ``u_groupG.rst_q$*``, ``u_groupG.active_q$*``
     - 17
   * - spare
     - ``spare_N_dff_N``
     - 22
   * - clock gates
     - ``u_groupG.u_acc_gate.u_icg``, ``u_groupG.u_shadow_gate.u_icg``
     - 16

A register or gate that matches no pattern stops the script. Every other
cell is given to the groups whose registers it reaches forward through
non-register cells in the DEF, a clock gate counting as an end. A cell that
reaches one group counts as that group's logic or clock tree, one that
reaches several as shared, and one that reaches none (ports, tie and spare
gates) on its own line.

Tile
----

power-tile-13, in mW at the peak workload:

.. list-table::
   :header-rows: 1

   * - Kind
     - Internal
     - Switching
     - Leakage
     - Total
   * - registers (7,658)
     - 10.083
     - 0.277
     - 0.030
     - 10.390
   * - combinational logic (22,945)
     - 0.500
     - 0.652
     - 0.137
     - 1.289
   * - clock tree buffers and inverters (240)
     - 1.384
     - 2.764
     - 0.009
     - 4.157
   * - clock gates (16)
     - 0.022
     - 0.020
     - 0.000
     - 0.042
   * - SRAMs and hardened blocks
     - none
     - none
     - none
     - none
   * - fill, decap and tap (27,181)
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 11.990
     - 3.713
     - 0.175
     - 15.879

The total equals the sign-off's ``power_mw`` of 15.879 mW, and the kinds
equal its own groups: ``sequential_power_mw`` 10.390,
``combinational_power_mw`` 1.289 and ``clock_power_mw`` 4.199 for the clock
tree and gates together.

By register group, dynamic power (internal and switching) by column, with
the leakage of all three columns apart:

.. list-table::
   :header-rows: 1

   * - Group
     - Own cells
     - Logic
     - Clock tree
     - Leakage
     - Total
   * - accumulators
     - 5.063
     - 0.636
     - 1.796
     - 0.071
     - 7.565
   * - shadows
     - 3.227
     - 0.036
     - 1.297
     - 0.020
     - 4.580
   * - L1 increment
     - 0.280
     - 0.003
     - 0.000
     - 0.007
     - 0.289
   * - lane select
     - 0.552
     - 0.184
     - 0.054
     - 0.007
     - 0.797
   * - T3 load
     - 0.162
     - 0.002
     - 0.000
     - 0.000
     - 0.164
   * - L0 lane input
     - 0.363
     - 0.001
     - 0.000
     - 0.001
     - 0.365
   * - ring
     - 0.516
     - 0.113
     - 0.012
     - 0.026
     - 0.667
   * - header and trigger
     - 0.077
     - 0.000
     - 0.000
     - 0.001
     - 0.078
   * - configuration
     - 0.064
     - 0.023
     - 0.000
     - 0.015
     - 0.102
   * - reset and enable stages
     - 0.025
     - 0.000
     - 0.000
     - 0.000
     - 0.025
   * - spare registers
     - 0.032
     - 0.000
     - 0.000
     - 0.000
     - 0.032
   * - accumulator clock gates
     - 0.023
     - 0.000
     - 0.000
     - 0.000
     - 0.023
   * - shadow clock gates
     - 0.019
     - 0.001
     - 0.000
     - 0.000
     - 0.020
   * - shared by several groups
     - 0.000
     - 0.152
     - 0.990
     - 0.017
     - 1.159
   * - reaching no register
     - 0.000
     - 0.002
     - 0.000
     - 0.009
     - 0.011
   * - total
     - 10.402
     - 1.152
     - 4.149
     - 0.175
     - 15.879

The accumulators take 48% of the tile and the shadows 29%. The lane
selects are nearly idle because every lane carries 3 in every cycle of this
workload.

Shadow activity
---------------

power-shadow-13 runs the tile bench's ``+test=peak`` at the sign-off period
of 0.66667 ns inside a wrapper bench (``tests/cases/power/shadow_activity_tb.sv``)
that reads the tile's signals from outside. At each rising edge it takes a
group's shadow gate as open when ``shadow_enable`` is 1, which the gate's
latch holds through the edge. It counts the edge as a load (``load_q``), a
shift (the ring's ``shift``) or a reset edge (``rst_q``), and it compares
the group's 384 shadow bits after the edge with those before. The window is
the whole run, from 0 to 374.187 ns, as in the sign-off's activity. The
gated clock's own pulses are counted too and must equal the open edges.

.. list-table::
   :header-rows: 1

   * - Edges of each group's shadow gate
     - Count
     - Share
   * - clock edges in the run
     - 561
     -
   * - gate open
     - 412
     - 73.4% of edges
   * - shadow chain moves (10 loads and 384 shifts)
     - 394
     - 95.6% of open edges
   * - open in reset, not counted as moves
     - 18
     - 4.4% of open edges
   * - at least one shadow bit changes
     - 57
     - 13.8% of open edges

All eight groups give the same counts. The 10 loads are the 8 takes and the
one load edge after each of the two resets. The run takes a snapshot after
waits of 58 cycles, and each drain holds the gate open for 48 shifts, so the
gate is open far more often here than at one trigger in 512 cycles. The
shadow bits change on few edges because all 96 counts are equal at this
workload, so a shift moves a word onto an equal word, and only the stage
where the zeros from the end of the chain meet the counts changes. A
workload with unequal counts would change the shadows on most shifts.

Top of release 1.2
------------------

power-top-12, in mW. Its SRAM figures rest on the typical-only view of
``fakeregfile_128x64`` and are estimates.

.. list-table::
   :header-rows: 1

   * - Kind
     - Internal
     - Switching
     - Leakage
     - Added by the sign-off
     - Total
   * - registers (3,696)
     - 5.400
     - 0.015
     - 0.064
     -
     - 5.479
   * - combinational logic (21,056)
     - 0.245
     - 0.308
     - 0.328
     -
     - 0.881
   * - clock tree buffers and inverters (233)
     - 1.325
     - 2.052
     - 0.007
     -
     - 3.385
   * - clock gates (0)
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
   * - SRAMs, ``fakeregfile_128x64`` (4)
     - 32.296
     - 0.003
     - 0.516
     - 12.000 (4 x 3.000)
     - 44.814
   * - tiles, ``pmu_tile`` (8 x 15.879)
     - 95.920
     - 29.708
     - 1.402
     -
     - 127.030
   * - fill, decap and tap (65,610)
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
   * - total
     - 135.186
     - 32.086
     - 2.317
     - 12.000
     - 181.590

The total equals the sign-off's ``power_mw`` of 181.590 mW. The tiles take
70% of the top and the SRAMs 25%.

Top of release 1.3
------------------

Run power-top-13 sorts the top's sign-off run ``record-13``
(``signoff run --record`` on the layout of run ``top-13e``, SIGNOFF PASS,
``power_mw`` 181.633, DEF ``89aa12a84fbb``, commit f712f37 with the
record uncommitted), with the tile report of power-tile-13 that the run
read (``ceafb019f6f2``). The top holds 3,698 registers, 22,674 logic
cells, 411 clock tree cells and 12 macros. In mW at the peak workload:

.. list-table::
   :header-rows: 1

   * - Kind
     - Internal
     - Switching
     - Leakage
     - Added by the sign-off
     - Total
   * - registers
     - 5.471
     - 0.014
     - 0.091
     -
     - 5.577
   * - combinational logic
     - 0.281
     - 0.298
     - 0.371
     -
     - 0.949
   * - clock tree buffers and inverters
     - 1.254
     - 2.002
     - 0.006
     -
     - 3.262
   * - clock gates
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
   * - SRAMs, ``fakeregfile_128x64``
     - 32.296
     - 0.004
     - 0.516
     - 12.000
     - 44.815
   * - tiles, ``pmu_tile``
     - 95.920
     - 29.708
     - 1.402
     -
     - 127.030
   * - fill, decap and tap
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
   * - total
     - 135.222
     - 32.025
     - 2.386
     - 12.000
     - 181.633

Against release 1.2 the top's own cells take 0.04 mW more (9.79 against
9.75 mW), with the ECO's hold buffers and faster cells of release 1.3
among them, and the total is 181.633 against 181.590 mW.

Running it
----------

``make power-baseline`` runs the self-test, the shadow simulation and the
breakdown of both levels from ``build/signoff/pmu_tile`` and
``build/signoff/pmu_top`` into ``build/power``. One level alone is

.. code-block:: sh

   python3 scripts/power_breakdown.py build/signoff/pmu_top

which takes about 11 s. The DEF is taken from ``final/`` in the folder or
else from the path in ``report.json``. ``--block pmu_tile=REPORT`` gives a
tile report in place of the one that the run read, and ``--instances FILE``
writes each instance's kind and group, for a comparison instance by
instance.

The script fails with a ``FAIL`` line and exit 1 when a file, section or
column is missing, a row is not parsed or its parts do not add up, a cell
cannot be classified, a register matches no group, the DEF or a block
report is not the one that the run read, or the total misses ``power_mw``
by more than 0.0005 mW. ``scripts/selftest_power.sh`` (``make
power-selftest``) runs it on small run folders in ``tests/cases/power/``
and on damaged copies of them, and each fails as it should. From release
1.4 on there are three good cases and ten damaged ones, for example::

   ok    wrong_total fails: the breakdown adds up to 8.290000 mW, the sign-off's power_mw is 9.290000 mW
   ok    no_group fails: register u_group0.g_slice[0].u_slice.mystery_q$_DFF_P_ (DFFHQNx1_ASAP7_75t_R) matches no register group

On release 1.2's top without ``--block`` it stopped, as it should, with
``FAIL /work/main/build/signoff/pmu_tile/report.json is not the block
report that the run read``.

Not measured
------------

Glitch power is not in the sign-off's figures. The shadow counts come from
the RTL and not from the final netlist, so they show the gate's enable and
the chain, not the netlist's toggles. Power at one trigger in 512 cycles,
and the top's registers by group, were not measured.
