Tiles clocked with the top's registers
======================================

Run ``top-balance`` rebuilt both levels after run ``top-final`` (tile at
commit e611369, top at commit bdb068a, 6 threads) and judged them by the
project's own flat timing, skew, chain and four-state checks. The whole
sign-off of both levels follows in a later run.

Cause
-----

Flat timing of run ``top-final`` missed setup at SS by 29.3 ps on the
lanes into the far tiles, and hold at FF by 2.8 ps on ``ahb_hrdata``,
while the top's own sign-off passed. Both misses came from one cause. Each
level counts its port budgets from the mean clock arrival at its own
registers, and the flat run counts it over all registers, which are
almost all in the tiles. The top's tree had matched every tile pin to the
latest one with buffers, so the tiles' registers were clocked well after
the top's:

.. code-block:: text

   top's own run, SS    MEAN 402.6 ps   u_tile4/clk 285.4 (early) + view 65.5 ps hold at FF
   flat run, SS         reference u_tile1 count[9] at 463.8 ps
   lane ev_inc[1067]    4 hold buffers at the top (114 ps) + 3 in the tile (115 ps)
                        slack -29.34 (VIOLATED)

With the tiles late, the top's hold repair put four buffers on every lane,
because the tile's view asks for hold 60 ps after its clock pin. Flat
timing starts the same lane's budget 60 ps later and counts those buffers
against setup. The output ``ahb_hrdata[1]`` missed hold in flat timing for
the same reason, with its budget counted from a tile flop 56 ps after the
top's launching flop.

Fix
---

* The top's tree aims each tile pin at the top's mean arrival less the
  tile's insertion delay from its view (165 ps at SS), instead of matching
  the pins to the latest. Taking out the buffer in front of a late pin was
  tried in one run and left a wire with 220 ps of slew at the pin, so only
  early pins are corrected.
* The placement's estimate put the tile pins 60 ps and the top's registers
  31 ps later than extraction of the same layout did. Hold is therefore
  repaired after global routing rather than behind the tree.
* The ECO's hold repair keeps off paths within the setup margin. Before,
  it put a hold buffer on the data pin of the writer's ``wdata_q``
  registers, whose bus input ``axi_wready`` then had 2.6 ps left.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final
     - top-balance
   * - flat timing, func SS setup
     - -29.3 ps
     - +16.4 ps
   * - flat timing, FF hold
     - -2.8 ps
     - +9.7 ps
   * - flat timing, shift SS and FF setup
     - +295.5, +457.8 ps
     - +180.2, +393.5 ps
   * - top's own timing, func SS setup
     - -0.6 ps (flow), +4.2 ps (sign-off)
     - +16.7 ps (flow)
   * - top's own timing, FF hold
     - +20.2 ps (flow), +9.6 ps (sign-off)
     - +8.7 ps (flow)
   * - worst lane, flat SS setup
     - -29.3 ps
     - +21.3 ps
   * - counter skew, SS and FF
     - 30.1, 24.1 ps
     - 26.4, 29.4 ps
   * - top cells, cell area
     - 24,917 (top-route), 3,305 um2
     - 25,581, 3,389 um2
   * - die
     - 543.24 x 197.64 um
     - 543.78 x 197.64 um

The top's own figures are the flow's timing of its final layout, one mode
and corner a session on its extracted wires. The die is 0.54 um wider
because synthesis ran again on the new tile views and the column follows
the top's cell area.

Not yet run
-----------

The sign-off command has not judged these layouts. Its whole run of both
levels is recorded with the release.
