Integration
===========

``pmu_top`` is delivered as one hard macro that contains the eight
hardened ``pmu_tile`` instances, the top's own logic and four SRAMs. It
takes the event lanes of the eight shader clusters on its south and north
edges and everything else on its west edge. The ports, registers and
their behaviour are defined in the interface manual (Interface), and the
structure and sizes in the specification (Specification).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Shift
     - Source
   * - ``clk``
     - 1.5 GHz (666.667 ps)
     - 100 MHz
     - memory fabric clock (HBM3 pin rate of 6.0 Gb/s over four), the
       same tree that clocks the shader clusters, the AHB master and the
       AXI interconnect
   * - ``tref_clk``
     - 100 MHz
     - 100 MHz
     - time reference, asynchronous to ``clk``

The event lanes, ``trig_in``, the AHB-Lite port and the AXI4 port are
synchronous to ``clk``. The block has no clock output and no generated
clock. In shift mode the tester drives both clock ports at 100 MHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Minimum length
     - Shared with
   * - ``rst_n``
     - synchronous to ``clk``, active low
     - 8 ``clk`` cycles with ``clk`` running
     - the AHB master and the AXI interconnect
   * - ``tref_rst_n``
     - asynchronous, active low
     - 4 ``tref_clk`` cycles with ``tref_clk`` running
     - the time reference

``rst_n`` must be asserted and released on ``clk`` edges by the fabric's
reset logic. It is timed as an input with the AHB-Lite budget and is not
synchronized inside the block, so an asynchronous source must be
synchronized to ``clk`` outside. Because the AHB master and the AXI
interconnect leave reset in the same cycle as the block, the first AHB
access may come in the first cycle after the release. Accesses to the
tile window then wait until the tiles are out of reset
(STATUS.TILES_READY).

``tref_rst_n`` may be asserted and released at any time. The two resets
need no order between them, and either may be applied alone while the
other domain runs. What each reset does alone is given in Interface,
Resets.

After ``rst_n`` software sets BUF_BASE_LO, BUF_BASE_HI and BUF_SIZE, the
lane selects and enables of the tiles and, if the timer is used, INTERVAL.
It then sets CTRL to accept triggers and start the writer.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers,
because the clusters and the fabric are clocked from the same tree as the
block. An input budget is the time after that clock edge that the outside
may take before the signal reaches the pin. An output budget is the time
that the outside needs after the pin before its capturing edge. The
minimum input delay is 0 for hold, so an input may change right after the
clock edge at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
   * - ``ahb_*``, ``rst_n``, ``trig_in``, ``irq``
     - in and out
     - 360 ps
   * - ``axi_*``
     - in and out
     - 330 ps
   * - ``ev_inc[2047:0]``
     - in
     - 300 ps
   * - ``scan_in``, ``scan_out``
     - in and out
     - 400 ps of the 10 ns shift cycle

Inputs are timed as driven by a BUFx4_ASAP7_75t_R and outputs with a
10 fF load. ``tref_rst_n`` has no budget, and ``scan_en`` is static in
both modes.

The clock arrival at the lane registers is estimated at 380 to 480 ps
after the ``clk`` port, so a budget taken from the port instead would be
wrong by that much.

The writer keeps up to 4 bursts of up to 16 beats outstanding. At one
trigger each 512 cycles it writes 104 beats in 512 cycles, so the write
responses must return within about 64 / (104 / 512), or about 315
cycles (210 ns), on average to sustain that rate.

Placement
---------

The block is a rectangle with a west column for the top's logic and the
SRAMs, and the tiles in two rows of four east of it. Each tile has a
notch at one corner, kept free for its cluster's thermal sensor, and both
rows' notches face the channel between the rows.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Row
     - Orientation
     - Lane bus
   * - 0 to 3, west to east
     - south
     - unrotated
     - south edge, ``ev_inc`` bits rising from west to east
   * - 4 to 7, east to west
     - north
     - rotated by 180 degrees
     - north edge, ``ev_inc`` bits rising from east to west

Tile t takes ``ev_inc[256t+255:256t]``, and its 256 pins lie on the die
edge directly below (tiles 0 to 3) or above (tiles 4 to 7) the tile. The
lanes reach the tile through buffers only, so each cluster's event bus
should arrive at the edge beside its tile. All other ports are on the
west edge. Signals are routed on M1 to M7 inside the block, and M8 and M9
carry its supply grid.

Power
-----

VDD and VSS enter through bumps on a 50 um square grid over the whole
outline, in a checkerboard, so bumps of one rail are 70.7 um apart. The
block's grid runs on M8 and M9 and connects down to the tiles' supply pins
on M6. The static IR drop inside the block is held to 3% of the supply at
1.25 times peak power. That is 2.4% at peak power, of which the top's grid
takes 1.8% and each tile 0.6%. The peak workload is all lanes firing 3 in
each cycle, with a drain and the AXI writer running at one trigger each
512 cycles. Each SRAM is counted at 3 mW, which is an assumption and not
a figure of its model. Drop outside the block, in the bumps and the
package, is not part of this budget.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - 1 while shifting, 0 in normal operation
   * - ``scan_in[15:0]``
     - chain inputs
   * - ``scan_out[15:0]``
     - chain outputs

The block has 16 chains, which string the 8 chains of each tile and the
top's own flip-flops, with lockup latches where a chain passes between
``tref_clk`` and ``clk`` flip-flops. Both clocks shift at 100 MHz. The
chains are stitched in the layout, so the RTL drives ``scan_out`` to 0 and
only the netlist shifts.

Hand-off views
--------------

The hand-off views of the tile and the top are these.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - final layout, the top's with the tiles merged in
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model for each sign-off corner
   * - Netlist
     - final Verilog netlist with scan
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints for each mode (``func``, ``shift``)

Timing through the SRAMs rests on their single abstract timing view, so
the Liberty figures of the top are estimates.
