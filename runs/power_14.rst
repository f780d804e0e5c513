Power of release 1.4
====================

Release 1.4 lowers the power of both levels at the peak workload with the
testbench, the bench runs and the power workloads of release 1.3 unchanged,
so both releases' figures come from the same activity. Every figure here
is the sign-off's own ``power_mw`` or its per-instance table from the
power step at SS with extracted parasitics, sorted by
``scripts/power_breakdown.py`` as in the Power baseline of release 1.3.
The shadow and upper gate activity comes from an own simulation of the
tile's peak workload on the RTL (``make power-shadow``).

Changes, one at a time
----------------------

Each change was measured alone on a routed layout of its own commit with
``signoff run --only power`` and ``--only slack``, each with its own
``--out``. The tile's runs of the first two changes were laid out with the
outline that the flow then sized from the cell area (117.936 x 90.720 um),
since the cap at the specification's die area came after them, so their
cells and slack are those of a slightly larger die.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Level
     - Power
     - Saved
     - Cells (logic)
     - Setup and hold, sign-off
   * - power-tile-13
     - release 1.3
     - tile
     - 15.879 mW
     -
     - 30,859
     - +25.2 and +4.9 ps
   * - tile-14-l2
     - upper accumulator gates
     - tile
     - 12.088 mW
     - 3.791 mW
     - 33,583
     - +19.9 and +8.9 ps
   * - tile-14-l3
     - drain by group, on top of the upper gates
     - tile
     - 8.543 mW
     - 3.545 mW
     - 33,727
     - +24.2 and +6.1 ps
   * - tile-record-14
     - the shared carry chain, sizing on paths with slack and the die of
       release 1.3
     - tile
     - 8.386 mW
     - 0.157 mW
     - 32,395
     - +22.6 and +8.0 ps
   * - power-top-13
     - release 1.3
     - top
     - 181.633 mW
     -
     - 26,783
     - +12.8 and +5.8 ps
   * - top-14-l1
     - SRAM clock gates, with the tiles of release 1.3
     - top
     - 155.615 mW (see below)
     - 26.018 mW
     - 27,941
     - not closed (flow -24.9 ps)

The top's run top-14-l1 gave ``power_mw`` 28.585 mW, the top's own cells
and the SRAMs without the tiles, because the tile's layout was rebuilt in
the same folder while that run was under way and its tile report was not
taken. The breakdown adds the tile report of release 1.3 (8 x 15.879 mW)
to the same table, which gives 155.615 mW against 181.633 mW. Its layout
was not closed, since its trigger and AXI ports missed setup in the flow,
which later runs mended in the clock tree (Release 1.4).

Tile
----

By kind, in mW at the peak workload (power-tile-13 and tile-record-14):

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.3
     - 1.4
   * - registers
     - 10.390
     - 4.734
   * - combinational logic
     - 1.289
     - 1.418
   * - clock tree buffers and inverters
     - 4.157
     - 2.153
   * - clock gates (16 and 112)
     - 0.042
     - 0.080
   * - total
     - 15.879
     - 8.386

By register group, with each group's own cells, logic, clock tree and
leakage together:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.3
     - 1.4
   * - accumulators, low bytes and wrap flags in 1.4
     - 7.565 (whole count)
     - 2.721
   * - accumulators' upper bits
     - in the row above
     - 0.274
   * - upper accumulator clock gates (96)
     - none
     - 0.187
   * - shadows
     - 4.580
     - 0.896
   * - L1 increment
     - 0.289
     - 0.284
   * - lane select
     - 0.797
     - 0.771
   * - T3 load
     - 0.164
     - 0.166
   * - L0 lane input
     - 0.365
     - 0.380
   * - ring, with the drain select
     - 0.667
     - 0.747
   * - header and trigger
     - 0.078
     - 0.079
   * - configuration
     - 0.102
     - 0.125
   * - logic and clock tree of several groups
     - 1.159
     - 1.655

The accumulators' own flip-flops fell from 5.063 to 1.969 mW and their
clock tree from 1.796 to 0.604 mW, because the upper bits are clocked only
on a load or reset at this workload. The shadows fell from 4.580 to
0.896 mW, since each group's gate now opens for its own six shifts.

Shadow and upper gate activity
------------------------------

``make power-shadow`` on the RTL of release 1.4 (561 cycles, 8 drains):

.. code-block:: text

   SHADOW group 0 cycles 561 open 76 pulses 76 reset 18 loads 10 shifts 48 idle 0 unknown 1 changed 57 bits 792
   SHADOW share open 13.5% of cycles, moving 76.3% of open cycles, changing 75.0% of open cycles
   SHADOW drain drains 8 ring_shifts 384 shifts_per_group_per_drain 6 shared 0 lost 0
   SHADOW upper share open 4.99% of edges, of open edges carry 0.0% load 35.7% reset 64.3%
   SHADOW PASS

Every group gives the same counts. A shadow gate was open on 73.4% of the
cycles in release 1.3 and is open on 13.5% now. The tile's peak workload
takes a snapshot about every 58 cycles, so a count reaches about 190 and
the low byte never carries there. The upper gates open only for loads and
reset at this workload, and at one trigger in 512 cycles they would also
open about once in 85 cycles for a carry.

Top
---

By kind, in mW at the workload (power-top-13 and top-record-14). Each
SRAM counts at its own power from its typical-only view plus the 3 mW
that the specification assumes, and each tile at its own sign-off's
``power_mw``.

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.3
     - 1.4
   * - registers (3,698)
     - 5.577
     - 5.437
   * - combinational logic
     - 0.949
     - 0.972
   * - clock tree buffers and inverters
     - 3.262
     - 3.262
   * - SRAM clock gates (8)
     - none
     - 0.033
   * - SRAMs, Liberty
     - 32.815
     - 7.044
   * - SRAMs, 4 x 3 mW specified
     - 12.000
     - 12.000
   * - tiles, 8 x their own ``power_mw``
     - 127.030
     - 67.084
   * - total, the sign-off's ``power_mw``
     - 181.633
     - 95.833

The SRAMs' own power fell from 32.815 to 7.044 mW, since their clocks now
pulse only on a push or a fetch. The top's own cells took 9.704 mW against
9.788 mW. The tiles give 60 mW of the 86 mW saved and the SRAM clock gates
26 mW.
