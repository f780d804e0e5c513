Integration
===========

``pmu_top`` is delivered as one hard macro that contains the eight
hardened ``pmu_tile`` instances, the top's own logic and four SRAMs. It
takes the event lanes of the eight shader clusters on its south and north
edges and everything else on its west edge. The tile is delivered as well,
as the block that the top was built and signed off on. The ports,
registers and their behaviour are defined in the interface manual
(Interface), and the structure and sizes in the specification
(Specification). Timing figures of the last runs are collected in the
timing report (Timing report).

Release 1.4 lowers the power at the peak workload with clock gates on the
record SRAMs' clocks and on the upper bits of each accumulator, and with a
drain that clocks each group's shadows for its own beats only
(Specification, Clock gates, Drain and Power). Its ports behave cycle for
cycle as those of release 1.3, and it reads revision 0x05. Both levels
were laid out again from the new RTL with their spare cells placed
afresh. The die, the pins, the bumps, the port budgets and the tile's
outline and pins are those of release 1.3. Release 1.3 brought the writer
stop (Interface, Write errors) into the RTL, release 1.2 the fill-level
interrupt (Interface, Fill level), the revision field and the spare
cells.

Release 1.4.1 changes only the testbench, so its layouts and views are
those of release 1.4, byte for byte, and run ``release-141`` hands them
off.

Positions are in um from the lower left corner of the level's outline.
Figures of the layouts and of their timing are from run ``release-14``,
``make signoff`` from a clean checkout of commit 79abb3a and
``signoff run --release`` of both levels. Run ``release-141``, the same
from a clean checkout of 2e7c0ee, rebuilt the same layouts and gave the
same figures.

Hand-off views
--------------

``make handoff RUN=NAME`` copies the signed-off files of both levels into
``build/handoff/pmu_tile`` and ``build/handoff/pmu_top``. It builds none
of the files that sign-off judges. It stops unless the final layouts are
up to date with the checkout, unless each level's GDS, DEF and synthesized
netlist are those that its last whole sign-off run recorded as inputs, and
unless the top's run read the tile GDS and Liberty views that are handed
off. The final netlist and SPEF must be those that the final stage wrote
beside the judged DEF. It then builds the views that sign-off does not
judge (the top's Liberty, LEF and SPEF copies, and the constraints of both
levels), and copies only the files that differ, so that a second call
changes nothing. Each folder holds a ``MANIFEST`` that gives for every
file its contents, source and SHA-256, with the run name, the commit and
the verdict of the sign-off run that judged the layout.

The top is checked against the sign-off run of ``signoff/pmu_top.toml``
and the tile against that of ``signoff/pmu_tile.toml``. The top was laid
out on the tile views in ``build/pmu_tile/abstract``, and its stamps must
list the same tile views and GDS that are handed off.

The GDS is streamed once for each database, with the dates of the library
and its structures set to zero, so that the same database always gives the
same bytes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.gds``
     - final layout, the top's with the tiles merged in (the SRAMs have no
       layout of their own)
   * - ``NAME.def``
     - final placement and routing, the DEF that sign-off judged
   * - ``NAME.lef``
     - abstract with pins, supply pins, and every layer that the level uses
       blocked over its whole outline
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), one corner a session, from the constraints without
       driving cells
   * - ``NAME.v``
     - final netlist with scan, the top's with the tiles as instances
   * - ``NAME_slow.spef``, ``NAME_fast.spef``
     - parasitics of the final layout, extracted with the cut resistances
       of the platform as sign-off extracts them, the same file for both
       corners, because the platform has one set of extraction rules
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode, resolved by the timer on the final layout
       (ps and fF)

The committed constraints choose their mode by ``SIGNOFF_MODE`` and take
the reference pin of each port budget from a helper of the sign-off
command. The handed-off constraints are written with both resolved, so
they read in any timer together with the netlist and the SPEF. Their
reference pin is the port register whose clock arrival at SS is nearest
the mean. The views are written in the flow's mode, which times the
functional and shift paths together at the fast clock, so the models also
carry the scan arcs. The top's models have no arc on ``scan_en``, because
no mode times its paths (Port budgets).

For flat timing the top's netlist is linked with ``pmu_tile.v`` and each
level's SPEF is read, the tile's once for each instance.

The timer leaves the exceptions written with ``-to`` out of the timing
models that it writes. In the top's constraints these are the 600 ps
bounds between ``clk`` and ``tref_clk`` in both directions and the hold
false paths beside them. Every path that they cover lies inside the top:
from the time counter's Gray register into its two-flop synchronizers and
from the lockup latch ``scan_lockup_tref`` into tile 0's scan input
(``tref_clk`` to ``clk``), and the scan chain's step into
``u_timebase.gray_q[29]`` (``clk`` to ``tref_clk``). On the final layout
no path from an input pin or to an output pin reaches or leaves a
``tref_clk`` register except ``tref_rst_n`` into its synchronizer, whose
exceptions name only ``-from`` and stay in the model (``make
top-crossings`` on the layout of run ``release-14``). So no arc of the
top's Liberty views and no pin of its LEF is affected, and an integrator who uses the
models needs no constraint in their place. ``tref_rst_n`` appears with a
setup arc against ``tref_clk`` and no hold arc. The models' minimum
period of ``tref_clk`` (3,015 ps at SS in run ``release-14``) comes from
the time counter's carry chain within ``tref_clk``. Flat timing of the chip with the netlist
and SPEF reads the handed-off constraints, which carry all four
exceptions.

Spare cells and revision
------------------------

Both levels carry spare cells for changes made in metal alone
(Specification, Spare cells). They appear in the GDS, the DEF and the
netlists of both levels as cells whose outputs are open.

.. list-table::
   :header-rows: 1

   * - Level
     - Full clusters
     - Reach clusters
     - Spare cells
     - Share of the level's cells
   * - ``pmu_tile``
     - 22
     - 0
     - 308
     - 1.0%
   * - ``pmu_top``
     - 22
     - 37
     - 530
     - 2.1%

A cluster ``C`` holds ``spare_C_KIND_I`` cells, where ``KIND`` is
``nand2``, ``nor2``, ``inv``, ``buf``, ``aoi21``, ``oai21``, ``aoi22``,
``xor2`` or ``dff``, and the tie cell ``spare_C_tie`` on net
``spare_C_low``. Every spare input is on that net, and every output is
open. The spare flip-flops' clock pins are on the ungated ``clk`` tree of
their level, so the flops are clocked but hold 0, and they are on no scan
chain. A chip-level equivalence or scan tool sees them as registers without
fanout. The DEF gives each spare's place.

ID bits 7:0 come from the tie cells
``u_ahb_slave.u_revision.g_bit[i].u_high`` and ``u_low``, one pair for each
bit, placed beside the gate that reads the bit. The bit's net is on the
pair's ``TIEHIx1`` for a 1 and on its ``TIELOx1`` for a 0. Release 1.4
reads 0x05. No spare cell of release 1.4 is in use, so every spare
output is open and no register is off the scan chains but the spare
flip-flops.

Top
---

Outline and pins
~~~~~~~~~~~~~~~~

The die is 543.78 x 197.64 um. All signal pins are 0.024 um wide.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``ahb_*``
     - west
     - M4
     - y 4.66 to 71.42
   * - ``irq``, ``rst_n``, ``scan_en``
     - west
     - M4
     - y 72.10 to 73.49
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - M4
     - y 74.21 to 95.76
   * - ``trig_in``, ``clk``, ``tref_clk``, ``tref_rst_n``
     - west
     - M4
     - y 96.48 to 99.46
   * - ``axi_*``
     - west
     - M4
     - y 100.94 to 193.20
   * - ``ev_inc[1023:0]``, tiles 0 to 3
     - south
     - M5
     - x 39.89 to 531.07, bits rising from west to east
   * - ``ev_inc[2047:1024]``, tiles 4 to 7
     - north
     - M5
     - x 38.98 to 530.16, bits rising from east to west
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - straps over the whole die (Power and bumps)

Tile t takes ``ev_inc[256t+255:256t]``, and its 256 pins lie on the die
edge directly below (tiles 0 to 3) or above (tiles 4 to 7) the tile. The
lanes reach the tile through buffers only, so each cluster's event bus
should arrive at the edge beside its tile.

Port budgets
~~~~~~~~~~~~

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
     - ``func``
     - ``shift``
   * - ``ahb_*``, ``rst_n``, ``trig_in``, ``irq``
     - in and out
     - 360 ps
     - 360 ps
   * - ``axi_*``
     - in and out
     - 330 ps
     - 330 ps
   * - ``ev_inc[2047:0]``
     - in
     - 300 ps
     - 300 ps
   * - ``scan_in``, ``scan_out``
     - in and out
     - 100 ps (not sampled)
     - 400 ps

Inputs are timed as driven by a BUFx4_ASAP7_75t_R and outputs with a
10 fF load, with a maximum transition of 250 ps. ``tref_rst_n`` has a
maximum delay of 2 ns to its synchronizer and no budget, and ``scan_en``
is static in both modes. No mode times the paths from ``scan_en``, so the
constraints do not bound the delay of the top's enable network, from the
port through its buffer tree to the top's scan flip-flops and clock gates
and to the tiles' ``scan_en`` pins. The tree is built for slew alone. Each
tile's flow times the tile's own tree within a period from its pin.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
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
clock. Both clocks are timed with 20 ps of setup and 8 ps of hold
uncertainty.

The top's 3,563 ``clk`` registers are clocked 409.9 ps after the ``clk``
port at SS and 254.7 ps at FF on average, and the port registers of each
interface lie within 3 ps of that mean (``make top-port-arrivals``, run
``release-14``). The counter flip-flops of the eight tiles are clocked 414
to 454 ps after the ``clk`` port at SS, 39.6 ps apart at most.

Clock gates
~~~~~~~~~~~

The block gates its own clocks, and the integrator's tree drives ``clk``
alone. Inside the top each record SRAM's write and read clock pins are
behind clock gates (ICGx2_ASAP7), open on a push or a fetch and in reset,
which are sinks of the top's register tree. Each tile has 112 gates: two
for each counter group and one for bits 8 to 31 of each accumulator. The
test enable of every gate is on ``scan_en``, so in shift every gate is
open and every gated register shifts. A chip-level clock tree tool sees
these gates as ends of the block's own tree behind ``clk``, and a scan or
power tool finds them in the netlist as kit clock gate cells.

Resets
~~~~~~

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

The writer keeps up to 4 bursts of up to 16 beats outstanding. At one
trigger each 512 cycles it writes 104 beats in 512 cycles, so the write
responses must return within about 64 / (104 / 512), or about 315
cycles (210 ns), on average to sustain that rate.

Scan
~~~~

The tester holds ``rst_n`` and ``tref_rst_n`` high and ``scan_en`` at 1,
and drives ``clk`` and ``tref_clk`` at 100 MHz from one edge. Inputs
change and ``scan_out`` is sampled on the falling edge. Every flip-flop
is an SDFHx*_ASAP7 whose QN output feeds the chain, so some chains invert
their data (Output below).

.. list-table:: Chains of run release-14
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Output
   * - 0 to 6, 8, 9
     - 4,054
     - not inverted
   * - 7
     - 4,050
     - not inverted
   * - 10 to 14
     - 4,053
     - inverted
   * - 15
     - 4,049
     - inverted

Each chain strings four tile chains of 956 or 955 flip-flops and about 230
of the top's own flip-flops, 64,850 in all, so a full load takes 4,054
shift cycles (40.54 us). The spare flip-flops of both levels (22 in each
tile and 22 at the top) are on no chain. Chain 0 holds the 133 ``tref_clk`` flip-flops together,
between two lockup latches (DLLx1_ASAP7), ``scan_lockup_clk`` ahead of
them and ``scan_lockup_tref`` behind them. Each latch opens on the
falling edge of the clock of the flip-flop ahead of it. No chain ends on
a synchronizer's first stage. The chains are stitched in the layout, so
the RTL drives ``scan_out`` to 0 and only the netlist shifts.

Power and bumps
~~~~~~~~~~~~~~~

The supply pins are the top's M9 straps, 2 um wide and running north to
south over the whole die, with a VSS and a VDD strap in each 6.25 um
(VDD from x 0.577, VSS from x 3.702). M8 runs east to west at the same
pitch. VDD and VSS enter through bumps on a 50 um square grid centred on
the die, in a checkerboard, so bumps of one rail are 70.7 um apart.

.. list-table::
   :header-rows: 1

   * - Bumps
     - Value
   * - grid
     - 11 columns by 4 rows, 44 bumps, 16 um pads
   * - first bump, VDD
     - (21.89, 23.82)
   * - columns
     - x 21.89 to 521.89
   * - rows
     - y 23.82, 73.82, 123.82, 173.82
   * - rail
     - VDD where column plus row is even, VSS where it is odd

Each bump is modelled in the IR analysis as source points on the M9
straps under its pad (``signoff/pmu_top_sources.toml``). The static IR
drop inside the block is held to 3% of the supply at 1.25 times peak
power, which is 2.4% at peak power, of which the top's grid takes 1.8%
and each tile 0.6%. The peak workload is all lanes firing 3 in each
cycle, with a drain and the AXI writer running at one trigger each 512
cycles. Drop outside the block, in the bumps and the package, is not
part of this budget.

Tile
----

Outline and notch
~~~~~~~~~~~~~~~~~

The tile's bounding box is 115.884 x 89.1 um. Its north-east quarter
(x 57.942 to 115.884, y 44.55 to 89.1) is the notch, which holds no cell
of the tile, no tile wire and no tile supply strap on M1 to M6. It is kept
for the cluster's thermal sensor, which may use the device layers and M1
to M6 there. The top's grid on M7 to M9 crosses every notch, and the
top's M7 signal wires may cross them. Both abstracts block their
whole outline, so the notch does not show in them. A sensor is placed by
merging its layout into the top's within the notch.

.. list-table:: Notches in the top
   :header-rows: 1

   * - Tile
     - Orientation
     - Notch (x, y)
   * - ``u_tile0``
     - R0
     - 94.998 to 152.940, 48.870 to 93.420
   * - ``u_tile1``
     - R0
     - 221.670 to 279.612, 48.870 to 93.420
   * - ``u_tile2``
     - R0
     - 348.390 to 406.332, 48.870 to 93.420
   * - ``u_tile3``
     - R0
     - 475.062 to 533.004, 48.870 to 93.420
   * - ``u_tile4``
     - R180
     - 417.132 to 475.074, 104.220 to 148.770
   * - ``u_tile5``
     - R180
     - 290.412 to 348.354, 104.220 to 148.770
   * - ``u_tile6``
     - R180
     - 163.740 to 221.682, 104.220 to 148.770
   * - ``u_tile7``
     - R180
     - 37.068 to 95.010, 104.220 to 148.770

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``ev_inc[255:0]``
     - south
     - M5
     - x 2.83 to 113.95, bit 0 westmost
   * - ``ring_in_valid``, ``ring_in_last``, ``ring_in_data[63:0]``,
       ``ring_in_credit``
     - west
     - M4
     - y 1.15 to 12.00
   * - ``rst_n``, ``trig``, ``trig_skip``, ``tile_id[2:0]``, ``cfg_sel``,
       ``cfg_wr``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - west
     - M4
     - y 12.43 to 43.68
   * - ``clk``
     - west
     - M4
     - y 44.54
   * - ``cfg_rdata[31:0]``
     - west
     - M4
     - y 45.55 to 78.05
   * - ``scan_en``, ``scan_in[7:0]``
     - west
     - M4
     - y 79.10 to 87.50
   * - ``ring_out_valid``, ``ring_out_last``, ``ring_out_data[63:0]``,
       ``ring_out_credit``
     - east, below the notch
     - M4
     - y 1.34 to 38.74
   * - ``scan_out[7:0]``
     - east, below the notch
     - M4
     - y 39.31 to 43.25
   * - ``VDD``, ``VSS``
     - top face
     - M6
     - straps (Supply)

The ring input of each tile faces the ring output of the tile upstream
across a channel, so a ring hop is a straight run. The tiles of the top's
row 1 are turned by 180 degrees, so there the ring runs from east to west.

Port budgets
~~~~~~~~~~~~

Each budget is the external share of the 666.7 ps period, counted from the
mean clock arrival at the tile's port registers, in both modes. The
minimum input delay is 0. Inputs are timed as driven by a
BUFx4_ASAP7_75t_R and outputs with a 5 fF load, with a maximum transition
of 250 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - What the top must provide
   * - ``ev_inc``
     - in
     - 300 ps
     - lane buffers from the die edge only
   * - ``rst_n``, ``trig``, ``trig_skip``
     - in
     - 450 ps
     - a register in the top, up to 500 um of channel
   * - ``cfg_sel``, ``cfg_wr``, ``cfg_addr``, ``cfg_wdata``, ``tile_id``
     - in
     - 200 ps
     - a register beside the tile's configuration pins
   * - ``cfg_rdata``
     - out
     - 450 ps
     - a register beside the tile
   * - ``ring_*``
     - in and out
     - 400 ps
     - the neighbouring tile's ring register, up to 150 ps of wire
   * - ``scan_in``, ``scan_out``
     - in and out
     - 400 ps
     - the neighbouring chain
   * - ``scan_en``
     - in
     - static
     - a buffer tree, timed in the flow only

Clock
~~~~~

The tile has one clock pin, ``clk``, whose tree reaches 7,647
flip-flops, most of them behind its 112 clock gates, and the 22 spare
flip-flops on its ungated part. The mean clock arrival at its port
registers, driven by a BUFx4_ASAP7_75t_R at the pin, is 178.0 ps at SS,
129.5 ps at TT and 102.8 ps at FF (run ``release-14``). The
Liberty views carry the insertion delay as minimum and maximum clock tree
paths. The top clocks each tile pin at the mean
arrival at its own registers less that delay, so that both levels' port
budgets count from the same time, and a cluster must do the same. The
tile's tree is built with a skew bound of 30 ps, which leaves the top most
of the 120 ps allowed over the counter flip-flops of all eight tiles.

Supply
~~~~~~

The tile's supply pins are horizontal M6 straps, 0.288 um wide, in pairs
at a pitch of 5.4 um (VSS from y 1.449, VDD from y 1.833). Below the notch
they run the full width (x 1.08 to 114.804), and above it across the west
half (x 1.08 to 57.87). The tile has 8 VDD and 8 VSS straps of each
length, and one more VSS strap at the top of the west half.

The tile expects a grid above it that crosses every M6 strap. The top runs
M7 straps 0.544 um wide at a pitch of 2.7 um over the tiles, joined to
the M6 pins by V6 arrays at a cut pitch of 0.34 by 0.08 um, since arrays
at the default pitch break the cut spacing rule. Within the tile, the
drop from its M6 pins to its cells is held to 0.6% of the supply at peak
power.

Scan
~~~~

The tile has 8 chains from ``scan_in`` on the west edge to ``scan_out``
on the east edge. Chains 0 to 6 hold 956 flip-flops and chain 7 holds
955. Every clock gate's test enable is on ``scan_en``. The 22 spare
flip-flops are on no chain.

Estimates
---------

These figures rest on assumptions or on abstract models, and are
estimates:

* Timing through the four SRAMs rests on their single typical timing view,
  derated by 10%, so the top's figures for paths that touch them, and the
  top's Liberty views there, are estimates.
* Each SRAM is counted in power and IR drop at the power of its
  typical-only view plus the 3 mW that the specification assumes, about
  4.8 mW with its clock gates, which is not a figure of its model.
* The top is timed on the tile's Liberty views, which leave out the
  paths inside the tiles. Flat timing of both levels' netlists and
  parasitics bears it out (Timing report).
