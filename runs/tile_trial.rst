Tile trial netlist and placement
================================

Run ``tile-trial`` synthesized and placed ``pmu_tile`` at N = 96 (commit
232c439, 6 threads). It set N and the tile outline, and showed which RTL
paths limit the clock.

Size
----

.. list-table::
   :header-rows: 1

   * - N
     - Cells after synthesis
   * - 48
     - 15,327
   * - 72
     - 21,853
   * - 96
     - 27,684

The placed tile at N = 96 holds 30,394 cells (29,304 without taps), below
the planned 36,000. N may not exceed 96, because the drain time reaches 400
cycles at N = 98, so N stays at 96. With the top's own logic at about
10,400 cells in a trial synthesis of the top, the block comes to about
254,000 placed cells against the planned 310,000. No logic was added to
reach a size.

Outline
-------

The die is 111.67 x 85.86 um, sized so that the synthesized cells, with
every flop counted as its scan replacement, fill 68% of the L-shaped core.
Placement buffers raised this to 70.2% and the clock tree to 72.5%. The
next outline is sized for the area after the tree and repair.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - Cause
   * - ring node loose in the channels
     - -42.9
     - its 64 output registers spread over 93 x 71 um
   * - ring node in a band beside its west pins
     - -3.4
     -
   * - narrow channels in the south-east quadrant for tree buffers
     - -21.8
     - configuration read-back, ring output select

The two worst paths at placement:

* ``cfg_addr`` to ``cfg_rdata``, -21.8 ps. The address is decoded in all
  eight groups and in the tile's read multiplexer within one cycle, as the
  interface requires.
* the ring output select, -12 ps. Compares on the own-packet index, the
  mode and the credit count drive the 64-bit select of ``ring_out_data``.

Both are within the 5% allowance (-33 ps) at placement. After the clock
tree WNS was +10.0 ps. SLVT was 4.7% of the cells at placement. The quadrant
fill was 65% (south-west), 74.5% (south-east) and 72% (north-west).
