Specification
=============

Melilite-PMU is the performance-monitor sampling network of a data-center
GPU. Each of the eight shader clusters has a monitor tile (``pmu_tile``)
that counts events from the cluster's 128 event lanes in 96 counters. On a
global trigger each tile copies all of its counters into shadow registers
and restarts them in the same cycle, and then drains the shadows onto a
ring that joins the eight tiles. The top level (``pmu_top``) receives the
ring, tags each snapshot with a 64-bit timestamp from the asynchronous time
reference, packs the data into 256-bit records, buffers them in an SRAM
FIFO and writes them to a circular buffer in memory over AXI4. Software
configures the network over AHB-Lite.

In normal operation software sets the lane selects, the memory buffer and
a trigger source, and then reads records from memory and advances RD_PTR.
A trigger every 512 cycles is sustained. A trigger that arrives while the
previous snapshot is still in flight is skipped and counted, and its
events roll into the next snapshot, so no event is lost. The ports,
registers, packets and records are defined in the interface manual
(Interface), which the testbench follows. This document describes the
structure behind them and derives the main sizes and margins.

The block is implemented on ASAP7 at 1.5 GHz with OpenROAD-flow-scripts.
The tile is hardened once and placed eight times.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Placed cells (estimate)
     - ``cells`` in the limits
   * - Tile
     - ``pmu_tile``
     - ``u_tile0`` to ``u_tile7``
     - 36,000 each
     - 72,000
   * - Top
     - ``pmu_top``
     - 1
     - 22,000 of its own
     - 44,000

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - ``clk``
     - 666.667 ps (1.5 GHz)
     - 10 ns
     - tiles, ring, AHB slave, trigger, receiver, packer, FIFO, AXI writer
   * - ``tref_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - time counter and its reset synchronizer (top only)

Two modes are closed. In ``func`` ``scan_en`` is 0. In ``shift`` the
tester drives both clock ports at 100 MHz with ``scan_en`` at 1. There is
no capture mode to close. Both modes are timed with 20 ps setup and 8 ps
hold uncertainty and 5% on-chip variation, at the slow corner (SS, 0.63 V,
100 C, maximum RC) and at the fast corner (FF, minimum RC).

Tile
----

The tile has one parameter, ``COUNTERS`` (N), which is 96. N must be a
multiple of 16 and must not exceed 96 (see Drain and counter count below).
The 128 lanes form 8 groups of 16, and each group holds N/8 counters (12
at N = 96). Each counter selects one lane of its group through a 4-bit
lane select.

Counting pipeline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Contents
   * - L0
     - lane register
     - ``ev_inc[255:0]``, captured beside the south edge
   * - L1
     - increment register
     - per counter, the 2-bit increment of its selected lane (16:1
       select), 0 while its group or the tile is disabled
   * - L2
     - accumulator
     - 32 bits per counter, ``acc <= load ? inc : acc + inc``, in a low
       byte with the wrap flag and an upper part of bits 8 to 31
   * - S
     - shadow
     - 32 bits per counter, ``shadow <= acc`` on the load edge, shifted
       during the drain

The accumulator loop holds only the 32-bit add and the restart
multiplexer, because the lane select is registered in L1. On the load
edge the shadow takes the accumulator's old value and the accumulator
restarts with that cycle's increment, so no event is lost. A disabled
group's increment is 0, so from its next load on it restarts at 0 and
reports 0. An accumulator wraps at 2^32 and sets the tile's sticky
overflow flag.

Bits 8 to 31 change only when the low byte's add carries, on a load and in
reset. They have a clock gate of their own for each counter (see Clock
gates), and the low byte and the wrap flag stay behind the group's
accumulator gate. The wrap flag must stay there, because it falls in the
cycle after a wrap, when the low byte does not carry.

The tile enable (TILE_CTRL.TILE_EN) forces L1 to 0 in all groups and
stops nothing else. A disabled tile still takes triggers, sends its packet
and forwards ring traffic, so every snapshot has eight packets. Its
packets report what the tile counted while it was enabled.

Trigger registers
~~~~~~~~~~~~~~~~~

The trigger reaches the tile on two pins, ``trig`` (take) and
``trig_skip`` (skip). They are registered at the west edge (T2), and T2
drives one register for each counter (T3). Each T3 drives the 64 load
selects of its counter, 32 in the shadow and 32 in the accumulator's
restart multiplexer, and the shadows load on the next edge. The T3
registers hold equal values, so synthesis must be told to keep them.

A take that arrives while the tile is still draining (see Ring node) is
counted as a skip, and nothing is loaded. The skip count (8
bits, saturating) and the overflow flag are copied into the header
register on the load edge and cleared on the same edge. A skip or a wrap
during a drain therefore belongs to the next snapshot in all tiles alike.

Clock gates
~~~~~~~~~~~

The tile has 112 clock gates (ICGx2_ASAP7), each behind the
``pmu_clock_gate`` wrapper. Every enable includes the group's reset stage,
and the test pin of every gate is on ``scan_en``, so every gated register
shifts in ``shift``. Each gate's input is ``clk`` at the tile's tree, so
every register of the tile is one gate or none from the tree.

.. list-table::
   :header-rows: 1

   * - Gate
     - Number
     - Registers behind it
     - Open in the cycle before an edge that
   * - accumulator gate (``u_acc_gate``)
     - 1 per group
     - low bytes and wrap flags of the group's N/8 accumulators
     - counts (``active_q``), loads or resets
   * - upper gate (``u_upper_gate``)
     - 1 per counter
     - bits 8 to 31 of its accumulator, 24 flip-flops
     - carries out of the low byte, loads or resets
   * - shadow gate (``u_shadow_gate``)
     - 1 per group
     - the group's N/8 shadows
     - loads, resets or shifts this group's chain

The accumulator gate's enable is taken from the copy of the group and tile
enables that travels with L1. An enable taken from the configuration
register itself would close the gate one cycle early and drop the last
increment before a disable.

The upper gate's enable is the carry out of the 8-bit add of the low byte
and the L1 increment, or the T3 load register, or the group's reset
stage. Its path from the accumulator's low byte through the carry to the
gate's enable pin is about a third of the counter loop and is timed like
any data path. A disabled group's L1 increment is 0, so its low byte
never carries. The upper gate is therefore open only in cycles in which
the accumulator gate is open too, and the upper bits need no term of the
accumulator gate.

Three gates replace a register's hold: the upper gate and, at the top,
the two clock gates of each SRAM (see Receiver, packer and FIFO). Each
has a formal proof on its unit that whenever the gate is closed, the
register or memory clocked without the gate would have kept its value.
The shadows have no hold term, because their gate is what holds them, so
the drain by group is shown instead by a formal comparison of the ring
port with that of release 1.3 (see Drain).

Drain
~~~~~

After a load the tile sends one packet of N/2 + 1 beats, a header beat
and N/2 count beats (Interface, Ring packets). Each group's shadows form
a 64-bit shift chain of N/16 stages (6 at N = 96), one counter pair to a
stage, which shifts zeros in at its far end. The ring node sends the
header register first and then the groups in turn, from group 0 to group
7. For each count beat it takes the pair at the head of the current
group's chain through an 8:1 select of 64 bits, and only that group's
chain moves one stage. Count beat k (k = 1 to N/2) therefore carries
counters 2(k-1) and 2(k-1)+1, and every beat leaves the ring port in the
cycle in which the single 48-stage chain of release 1.3 sent it.

The select is registered. A one-hot group register and a stage counter
restart at group 0 on the load edge and in reset, and advance on each
count beat sent. A group's shadow gate is then open for a load, in reset
and for that group's N/16 shifts, where one chain through all groups
clocked all 3,072 shadow flip-flops on every count beat.

A group must fill whole beats, so N is a multiple of 16. At N = 88 a
group would hold 11 counters, and beat 6 would carry counter 10 of group
0 and counter 11 of group 1, which a select of whole group words cannot
form. The tile stops elaboration with an error at such an N.

The drain by group is shown by a formal comparison of the tile's ring
port (``ring_out_valid``, ``ring_out_last``, ``ring_out_data``,
``ring_in_credit``) with that of release 1.3 at N = 16, over a reset, a
load and a whole drain, with triggers, credits and ring input free.
N = 16 keeps the eight groups and the select, at one stage a group.

Ring node
~~~~~~~~~

The ring is valid/credit with ``RING_DEPTH`` = 4. Each ring input is
written straight into the node's 4-entry input buffer, and each ring
output comes from the node's output register. The node forwards packets
from upstream and inserts its packet between them. Because all tiles load
on the same edge and send their own packets first, the receiver sees tile
7's packet first and tile 0's last. The node keeps these rules:

#. At a packet boundary a pending packet of its own goes first, also while
   upstream beats wait in the input buffer.
#. Once a packet has started, the node sends only beats of that packet
   until its ``last`` beat. It does not fill a cycle in which the
   forwarded packet's next beat is late with a beat of its own.
#. A beat leaves the input buffer only on an edge that loads it into the
   output register. A beat can enter and another leave the buffer on the
   same edge, and a full buffer is never written, so it needs no bypass.
#. The credit output register is set by the edge that takes a beat out of
   the input buffer, not by the edge that writes it.
#. The credit counter adds a returned credit and subtracts a sent beat on
   the same edge when both occur. A pulse sampled on ``ring_out_credit``
   at edge e can pay for a beat sent at edge e+1.
#. The tile is draining from its load edge until its last count beat has
   been on ``ring_out``. A take at its pins in any cycle up to and
   including the cycle in which that beat is on ``ring_out`` is a skip,
   and nothing is loaded.

With these rules the credit round trip of a hop is 4 cycles, equal to the
buffer depth (see Ring credits below). The rules, the in-flight rules of
the trigger unit and the receiver's rules below were settled with the two
protocol models, which are described with their checks, faulty variants
and runs in the ring model manual (Ring protocol model).

Configuration
~~~~~~~~~~~~~

The top writes and reads tile registers over ``cfg_sel``, ``cfg_wr``,
``cfg_addr`` and ``cfg_wdata``, and ``cfg_rdata`` returns the selected
register one cycle after a read (Interface, Registers). The tile holds the
N lane selects, eight to a word, the group enables and the tile enable.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pmu_ahb_slave``
     - AHB-Lite slave, top registers and the tile configuration window
   * - ``pmu_trigger``
     - trigger sources (``trig_in`` pin, TRIGGER write, interval timer),
       the take or skip decision and the broadcast to the tiles
   * - ``pmu_timebase``
     - 64-bit time counter on ``tref_clk`` and its Gray-coded crossing
       into ``clk``
   * - ``pmu_ring_rx``
     - ring receiver from tile 7, with a 4-entry buffer and credits
   * - ``pmu_packer``
     - 256-bit records from ring beats, with the timestamp of the take
   * - ``pmu_record_fifo``
     - 128 x 256 record FIFO of four ``fakeregfile_128x64`` SRAMs behind a
       wrapper
   * - ``pmu_axi_writer``
     - AXI4 write master into the circular buffer in memory

AHB slave
~~~~~~~~~

The slave's address-phase registers and ``ahb_hreadyout`` take ``rst_n``
directly, so the slave accepts an access in the first cycle after reset.
The slave accepts 32-bit accesses only and answers a narrower one with
the two-cycle ERROR response, because a tile register write always
carries all 32 bits. A tile read inserts six wait states. A tile write
inserts none, except one when its address phase falls in the first cycle
after reset, while the tiles' own reset stage is still asserted. The
interface manual gives the wait states of every access. The tiles drive 0 on ``cfg_rdata`` except after
their own read, so the eight read buses can be combined by OR.

Each tile has its own configuration stage (``pmu_cfg_stage``), a register
for the request and one for the read data, placed beside the tile. A tile
decodes ``cfg_addr`` in all its groups within the cycle, so it can give the
top only about 200 ps of the period for the wire from the slave, and the
far tiles lie up to 500 um away. Flat timing of the placed top without
these stages missed setup by 63 ps on that path. The stages add one edge
to a tile write and two wait states to a tile read.

Trigger
~~~~~~~

The trigger unit has one decision register for each tile. All eight
sample ``trig_in`` (or an internal source) and the in-flight flag in the
same cycle, so they always agree, and synthesis must keep them apart. A
take is sent only when no snapshot is in flight and a skip otherwise. The
in-flight flag is set on the decision edge of a take, not on the load
edge. It clears on the edge after the receiver writes the ``last`` beat
of the eighth packet into its buffer, and on no earlier event such as the
eighth header. The register chain from the ``trig_in`` pin to
a shadow is the same in all tiles:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - t+1
     - decision register of the tile
     - top
   * - t+2
     - T2
     - tile
   * - t+3
     - T3, one for each counter
     - tile
   * - t+4
     - shadow load
     - tile

A trigger that is high in cycle t is therefore loaded 4 cycles after it
was launched. The testbench reports this as ``trigger_load_cycles``.

Timebase
~~~~~~~~

The time counter counts ``tref_clk`` edges in Gray code. Each bit crosses
into ``clk`` through a two-stage synchronizer, together with a time-valid
flag, and is decoded there. A maximum delay of 600 ps, below one ``clk``
period, on the Gray bits and the valid flag keeps their skew within a
cycle, so that the valid flag falls on the ``clk`` side before any bit of
the counter's jump arrives. On a time-reference reset the valid flag falls one ``tref_clk``
cycle before the counter clears and rises only after the counter has
restarted, so no timestamp is marked valid across the jump.

Receiver, packer and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver takes tile 7's ring output into a 4-entry buffer and, like
a node, returns a credit for each beat that leaves the buffer to the
packer, not for each beat that the buffer accepts. Each packet becomes a
header record followed by N/8 count records of four beats (Interface,
Records). When the FIFO or the memory buffer is full the receiver
withholds credits and the tiles wait. The snapshot then stays in flight
and later triggers are skipped and counted, so progress relies on the
writer being enabled and on room in the memory buffer.

The packer copies the timestamp into a header record when the header
beat leaves the receiver's buffer. The next take may replace the
timestamp as soon as the in-flight flag clears, because tile 0's header
has left the buffer before its last beat arrives. This holds only while
``RING_DEPTH`` is less than N/2 + 1, and a deeper buffer would need a
second timestamp register.

The FIFO holds 128 records in four 128 x 64 two-clock 1R1W SRAMs, one for
each 64-bit quarter of a record, with both SRAM clocks on ``clk``. The
SRAM has a single abstract timing view, so all timing figures through it
are estimates.

The SRAM's view charges a fixed energy for every edge on ``wclk`` and on
``rclk``, whatever its enables are. Each SRAM therefore has two clock
gates in ``pmu_record_ram`` (``u_write_gate`` and ``u_read_gate``, ICGx2),
``wclk`` enabled by the push or reset and ``rclk`` by the fetch or reset,
with the test pins on ``scan_en``. The read data holds between reads, so
a closed ``rclk`` changes nothing at the SRAM's output. Both enables come
from registers through one level of logic. The gates sit beside the
SRAM's clock pins and are sinks of the register tree, so each SRAM pin is
clocked one gate delay (about 30 ps) after the registers around it.

AXI writer
~~~~~~~~~~

The writer copies records in order into the circular buffer with INCR
bursts of up to 16 beats of 32 bytes that do not cross a 512-byte
boundary, with up to 4 bursts outstanding (Interface, Record FIFO and
memory buffer). Its valid outputs take ``rst_n`` directly, so they are low from
the first edge of a reset.

Floorplan
---------

Tile
~~~~

The tile outline is an L. Its bounding box is 1.3 wide to 1 high, and a
notch of half its width and half its height at the north-east corner is
kept free of cells, tile routing and tile power straps for the cluster's
thermal sensor. The core is three equal quadrants, south-west, south-east
(below the notch) and north-west, each about 58 x 44.5 um (estimate).

Each group stands in a column of its own, which holds its lane
registers, its counters and its shadows, with its 32 lane pins on the
south edge below it. Groups 0 to 4 take five columns over the west half,
and groups 5 to 7 three columns over the south-east quadrant. The ring
runs along the south half from its input on the west edge to its output on
the east edge below the notch.

Each group stays whole, so that each T3 sits beside the 64 flip-flops
that it loads. Splitting groups 4 to 7 into counters in the south-east
quadrant and shadows in the north-west quadrant would bring 1,536
accumulator bits and the ring (about 1,603 wires) through the 44.5 um
boundary below the notch, where M4 and M6 have about 1,622 tracks before
power straps, and would put the loads of one T3 about 100 um apart. With
whole groups only the ring, the chain heads of groups 0 to 4 on their way
to the ring's select (320 wires) and the trigger and configuration wires
cross that boundary. The local fill is
about 62% in the west half and 71% in the south-east quadrant (estimate).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``clk``, ``rst_n``, ``trig``, ``trig_skip``, configuration,
       ``tile_id``, ring input and its credit output, ``scan_en``,
       ``scan_in``
   * - South
     - ``ev_inc``
   * - East, below the notch
     - ring output and its credit input, ``scan_out``

Top
~~~

The top has a west column that holds its own logic and the four SRAMs,
and the eight tiles in two rows of four east of it. Row 0 (south) holds
tiles 0 to 3 unrotated, so their lanes face the south die edge. Row 1
(north) holds tiles 4 to 7 rotated by 180 degrees, so their lanes face the
north die edge and their ring runs east to west. The ring runs from the
west column through tiles 0 to 3, up the east end, back through tiles 4 to
7 and into the receiver in the west column. Both rows' notches face the
channel between the rows, and the top places no cells in them. The SRAMs
stand in the west column with their pins towards the packer and the AXI
writer.

The die follows from the tile's outline. Its height is two tiles, one
channel between the rows and a lane strip of 4.32 um at each die edge for
the lane port buffers. The column is sized for the top's own cells after
scan, repair and hold buffering at about half of its rows, and the four
SRAMs stand in one stack at its east side, centred on the die height,
because a stack at the north corner gave the worst IR drop. The die's
width is then rounded down until the tile array's west edge meets the M5
and M7 straps at the phase of release 1.0, since another phase left
spacing faults where the straps end at a tile's edge. In run
``release-13`` the die is 543.78 x 197.64 um, the column 37.06 um wide and
50.4% full, and every channel 10.8 um wide.

Each channel, between tiles and between a row and its die edge, is at
most 12 um wide. The channels carry the ring hops, the trigger and
configuration broadcast, the clock and the scan chains. The strips at the
die edges hold the lane buffers. The lanes pass from the die edge to the tile
pins through buffers only. The tile's lane budget holds at the die edge
only while the tiles' registers are clocked with the top's own, because
each level counts its budgets from the mean clock arrival at its own
registers. A tile clocked 50 ps later, as in run ``top-final``, needs hold
buffers on every lane at the top, and these cost the lane that much setup
in flat timing.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a later change can be made in metal
alone. They stand in clusters. A full cluster holds the cells below, and a
reach cluster, for registers that stand apart from the rest, holds one
NAND2, NOR2, inverter, buffer and AOI21 with its tie cell.

.. list-table:: Full spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function, with the inverters
   * - ``INVx2``
     - 2
     - inversion, polarity fixes
   * - ``BUFx4``
     - 2
     - repair of a longer or heavier net
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - multiplexers, enables and clears in one stage
   * - ``XOR2x2``
     - 1
     - compares and counter bits
   * - ``SDFHx1``
     - 1
     - a new register or pipeline stage
   * - ``TIELOx1``
     - 1
     - holds every spare input at 0

The mix follows the cells that the fill-level change of release 1.1 used
when it was made as an ECO. Of its 1,077 gates and flip-flops, buffers took
29% (half of them repairs), complex AND-OR gates 28%, inverters 17%, plain
AND and OR gates 12%, XOR, XNOR and full adders 6% and flip-flops 8%. A
cluster carries NAND and NOR gates in place of the AND and OR gates, since
with an inverter they make any two-input gate, and AOI and OAI gates in
place of the larger AND-OR gates, which a change builds from two of them.
The gates are LVT, since a spare lies further from its loads than a placed
cell and must still close at 1.5 GHz. The flip-flop is the design's own
register cell. A full cluster has 13 spares and its tie cell, 14 cells of
1.618 um2 in all, and a reach cluster 6 cells of 0.496 um2.

A register must lie within about 25 um of a cluster, so that a change
reaches a spare with a short wire. Clusters are therefore placed at most
22 um from every register, which leaves 3 um for the moves of
legalization. The plan aims at about 1% of a level's placed cells.

In the tile the registers fill the L-shaped core, three quadrants of about
57 x 43.5 um, and twelve clusters spread over it would leave no register
more than 20 um from one. A share of 1% is 22 full clusters (308 cells,
35.6 um2), about 0.5% of the core. The outline is at its limit of
10,400 um2, since two more rows would make it 10,446 um2, so the spares
must fit below the 68% utilization with the tile's other cells. The tile's
hold repair may therefore use the platform's delay cells, which give more
delay than a buffer in less area. Without them the routed tile filled
68.3% of its core with only 12 clusters. In run ``release-12`` the tile
fills 67.8% with its 22 clusters, and no register is more than 13.5 um
from a spare. The notch has no registers and gets no cluster. A cluster in
a group's column joins that group's fence.

At the top about 3,000 of the 3,600 registers stand in the west column.
The rest, mostly the configuration stages, lie in the lane strips and
channels beside the tiles, spread along about 1 mm. A cluster point with
at least 48 registers within reach gets a full cluster, and the others, in
the strips, get reach clusters. The AHB slave and the AXI writer, which
the changes that software asks for reach first, get two more full
clusters each, at the middle of their registers. The top takes at least
18 clusters, 1% of its own cells, and in practice as many as coverage
needs. In run ``release-13`` these are 22 full and 35 reach clusters (518
cells, 1.9% of the top's placed cells), and no register is more than
20.5 um from a spare.

The clusters are placed by ``flow/common/spares.tcl`` after global
placement and scan stitching, before the placement's repair and
legalization. It reads the placed registers of the level, chooses cluster
points among them, farthest first, up to the level's count and then until
every register lies within 22 um of a point, and puts each cluster's cells
at its point for the legalizer. The points are spread before the reach is
tested: each moves to the register nearest the middle of the registers
nearest to it, eight times over, and is kept so where no register ends
farther from a point. Every input of a spare is tied to the
cluster's ``TIELOx1`` and every output is left open. The gates, the tie
cell and its net are ``dont_touch``, so that no repair resizes, moves to
another net or removes them.

The spare flip-flop's clock pin is on the level's ungated ``clk`` tree,
which the tree builder balances with the other registers. A change that
uses the flop therefore needs no new clock wire and moves no clock skew.
The clock costs a few microwatts per flop, and its data input stays at 0.
The flip-flop is not ``dont_touch``, since the tree builder cannot connect
a ``dont_touch`` cell. Its scan input and enable are tied to 0, so it is on
no scan chain, and it drives nothing, so no repair step sizes it.

A metal change through spares has limits, which decide when a change
needs an all-layer release instead:

* Delay. At SS a spare gate 25 um from its loads costs about 95 ps with its
  x1 drive, and about 50 ps behind a strong driver, including the detour of
  the net that feeds it. A spare therefore serves paths that keep about
  100 ps of slack. In release 1.0.1, about a fifth of the tile's data pins
  and most registers outside the slices had less, as had about 180 of the
  AHB slave's 293 registers at the top.
* Copies. A change to a counter or slice repeats in 96 instances of each
  tile, far beyond its spares. Tile spares serve the logic that exists
  once or a few times (ring node, trigger, configuration registers).
* Registers. A change can add only as many registers as spare flip-flops
  lie within reach, a few at any point. A new 32-bit stage in the AHB
  slave needs an all-layer release.
* Scan. A spare flip-flop is on no chain, and stays off it when a change
  uses it, so that no chain's length or order changes in metal. The
  change's record lists each spare flip-flop that it uses as unscanned.
* Masks. A change that keeps M5 and above must route its new wires on M1
  to M4. About a quarter of the short nets of release 1.0.1 used M5 to M7,
  so a change far from its spares can need the upper layers.

Spares are named ``spare_C_KIND_I`` (cluster C, kind and index), with
the tie cell ``spare_C_tie`` and its net ``spare_C_low``. The floorplan
checks of both levels count them by kind, and fail on an incomplete
cluster, on a register more than 25 um from a spare as placed, on a spare
whose output drives a net, or whose inputs are not on its cluster's tie
cell, the flop's clock pin aside, which must be on ``clk``'s ungated tree.

Revision field
~~~~~~~~~~~~~~

ID bits 7:0 hold the revision (Interface, Top registers), 0x05 from
release 1.4. Each bit has its
own ``TIEHIx1`` and ``TIELOx1`` in ``pmu_revision``, and the bit's net is
on one of them. Synthesis keeps both cells and the net as written. The
layout marks the 16 cells and 8 nets ``dont_touch`` before its dead-logic
sweep and tie repair, which would otherwise remove the unused cell and
replace the used one. After global placement each pair is set beside the
gate of the AHB slave's read multiplexer that reads the bit, each bit
having one such gate, and the floorplan check holds both cells within
10 um of it. A change of metal alone can then move any bit's net to its
other tie cell and give any revision from 0x00 to 0xFF.

Writer stop
~~~~~~~~~~~

A write response other than OKAY clears CTRL.WRITER_EN at the edge that
sets IRQ_STATUS.AXI_ERR, also against a CTRL write in the same cycle
(Interface, Write errors). The clear is the last assignment to the
register's bit in ``pmu_ahb_slave``, taken from the writer's error flag.

Release 1.2.1 made this change in metal on the routed top of release 1.2,
with a spare NAND2 and a spare inverter of cluster 44, 7.6 and 9.3 um from
the register, and revision bit 0 moved to its tie-high cell (run
``eco-stop``). The two gates took 40 ps from a path that had 41 ps of
setup slack at SS, so the path closed only after a repair buffer and a
hold buffer left it. From release 1.3 the stop is in the RTL, the top is
laid out anew with its spares placed afresh, and ID reads revision 0x04.

Metal and power
~~~~~~~~~~~~~~~

Tiles route signals on M1 to M6 and bring their supply pins out on M6.
The top routes signals on M1 to M7 and runs its grid on M8 and M9, which
connects down to the tiles' M6 pins. Supply enters through bumps on a
50 um square grid over the whole outline, VDD and VSS in a checkerboard,
so that bumps of one rail are 70.7 um apart. Each bump is modelled as
source points on the M9 straps under its pad.

The pad is taken as a square of 16 um, about a third of the pitch, with
three source points on each strap of its rail whose centre lies under it.
Current enters the grid only under the pads, so a larger pad would take in
more straps and read a smaller drop. The pad is therefore kept smaller
than the pads that bumps at a 50 um pitch usually land on, so that the
modelled drop errs on the high side until the package's bump drawing is
known. With straps of 2 um, those of each rail 6.25 um apart, a 16 um pad
covers three straps of its own rail, the outer one 7.8 um from the pad's
centre with about 1.2 um of its width under the pad. A pad below 15.6 um
covers two and reads a higher drop. The pad must not be enlarged without
that drawing.

The peak workload is all lanes firing 3 in each cycle, with a drain and
the AXI writer running, at one trigger each 512 cycles. Power and IR drop
are computed at the slow corner. The sign-off adds the specified 3 mW to
each SRAM's own Liberty power from its typical-only view. With the SRAM
clock gates of release 1.4 that own power falls from 8.2 mW to about
1.7 mW (estimate), so each SRAM counts at about 4.7 mW, and the top's drop
still errs on the high side of the specified 3 mW.

Clocking
--------

``clk`` enters the top on the west edge. The top's tree runs from the west
column to the eight tile clock pins, and each tile's tree runs from its
pin through its clock gates to its registers. The skew over all
counter flip-flops of the eight tiles must be at most 120 ps, so the
tile's skew and the spread of arrival at the tile pins share that figure.
It is measured flat across the hierarchy by a timing script of the
project. The skew is estimated at 100 to 115 ps, which leaves little
margin.

The clusters and the memory fabric are clocked from the same tree as the
block. Port budgets are therefore counted from the mean clock arrival at
the port registers, at both levels, with a minimum input delay of 0 for
hold.

After the tree is built, the port registers of each interface are brought
to within 8 ps of the mean arrival at the top's registers, from which
their budgets count. A leaf of port registers that is late is fed from
higher in the tree, and one that is early gets buffers in front. The 5%
early and late derates on the insertion of about 255 ps at FF still take
about 25 ps from hold on the bus inputs, which the hold repairs pay for
with buffers in the data path.

The top's tree clocks each tile pin at the mean arrival at the top's own
registers less the tile's insertion delay, which the tile's timing view
gives as about 165 ps at SS. The tiles' registers and the top's then share
one mean arrival, so the budgets of both levels count from the same time
and flat timing agrees with each level's own. Hold at the top is repaired
after global routing, since the placement's estimate of the long nets to
the tile pins puts the tiles about 30 ps later than extraction does.

``tref_clk`` clocks only the time counter and its reset synchronizer at
the top. Its only path into ``clk`` is the Gray crossing, which carries a
maximum delay with a written reason and no other exception.

Resets
------

Each flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous reset. Each clock gate's enable includes
the reset of its domain, so the gated registers see the reset edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it does
     - Left running
   * - ``rst_n``
     - Resets all ``clk`` registers of the top and the tiles. The AHB
       front end and the AXI valid outputs take it directly, the rest of
       the top leaves reset one edge later and the tiles two edges later.
       Counts, the snapshot in flight and the records in the FIFO are
       lost.
     - the time counter, whose value reaches the ``clk`` side again
       through the synchronizer
   * - ``tref_rst_n``
     - Restarts the time counter from 0. The valid flag falls one
       ``tref_clk`` cycle before the counter clears and rises two cycles
       after it restarts, and records in the meantime carry timestamp
       valid 0.
     - all ``clk`` registers, so counting, draining and writing go on

The two resets are independent and may overlap in any order. The port
behaviour during and after each reset is given in Interface, Resets.

``rst_n`` is synchronous to ``clk``. It is asserted and released on
``clk`` edges and timed as an input, so it needs no synchronizer. It must
stay low for at least 8 ``clk`` cycles while ``clk`` runs. Counted from the
first edge at which it is sampled low, the registers reach reset in this
order:

.. list-table::
   :header-rows: 1

   * - Edge
     - Reaches its reset state
   * - 1
     - AHB front end and AXI valid outputs, the top's reset register
   * - 2
     - rest of the top, the tile's second reset stage
   * - 3
     - tile registers, the gated ones through their clock gate's latch
   * - 4 to 7
     - ring credit counters, held at ``RING_DEPTH`` for one credit round
       trip so that a credit pulse launched before the reset cannot raise
       a counter after it restarts

Seven edges are needed, and the eighth leaves one cycle in hand.

``tref_rst_n`` is asynchronous and is synchronized into the ``tref_clk``
domain by two stages. It must stay low for at least 4 ``tref_clk`` cycles
while ``tref_clk`` runs. From a random start state the two synchronizer
stages take two edges to carry the reset, the valid flag falls at the
third and the counter clears at the fourth, so all ``tref_clk`` registers
are in their reset state before the release reaches the synchronizer.

Scan
----

The design has full scan on SDFHx*_ASAP7 flip-flops, whose QN output
inverts along a chain. A tile has 8 chains from ``scan_in`` on the west
edge to ``scan_out`` on the east edge. The top has 16 chains, which string
the tile chains, four to a chain, and the top's own flip-flops. The
``tref_clk`` flip-flops are kept together, and a lockup latch is placed
wherever a chain passes between ``tref_clk`` and ``clk`` flip-flops. A
synchronizer's first stage is followed in its chain by its own second
stage, so that its output feeds nothing else, and no chain ends on it.

Chains are stitched by location in the layout after the first global
placement. In the RTL ``scan_out`` is 0.

Sizes and margins
-----------------

Figures in this section that rest on the cell estimate are estimates, to
be replaced by the figures of the trial synthesis.

Drain and counter count
~~~~~~~~~~~~~~~~~~~~~~~

A snapshot is eight packets of N/2 + 1 beats, and the ring carries one
beat in each cycle, so the drain takes 8 x (N/2 + 1) cycles at the
receiver. At N = 96 that is 8 x 49 = 392 cycles against the limit of 400.
N must be a multiple of 16 (see Drain), and the next value, 112, gives
8 x 57 = 456. N must therefore not exceed 96, although the area would
allow more counters. The values 48, 64, 80 and 96 remain. The drain by
group gives up 56, 72 and 88, which the requirements' range of 48 to 112
would allow, because a beat that spans two groups would need a second
32-bit select and a two-stage shift in a tile with no area to spare.

With the shadows loaded at edge t+4 and two registers from a tile's
output to the receiver's buffer, the last beat of a snapshot is accepted
about 400 cycles after its trigger (Interface, Snapshots, gives the
edges). The in-flight flag has then cleared
before the next trigger of a 512-cycle interval, with more than 100
cycles to spare.

Trigger latency
~~~~~~~~~~~~~~~

The four registers from pin to shadow are fixed by the trigger's fan-out.
The decision register samples ``trig_in`` directly, so the top adds one
register. T2 separates the top's long hop from the tile's fan-out, and
T3, one for each counter, drives the 64 loads of its counter locally.
Each hop has one cycle. About 450 ps remain for the hop from a decision
register to the farthest tile's T2, after the setup uncertainty (20 ps),
the skew budget (120 ps) and the register overhead (about 75 ps) are taken
from the period, and that hop is estimated at about 290 ps.

Ring credits
~~~~~~~~~~~~

The credit round trip of one hop, with the receiver forwarding at once,
is 4 cycles:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - the sender spends a credit and launches a beat from its output
       register
   * - 1
     - the beat is written into the receiver's input buffer
   * - 2
     - the beat leaves the buffer, and the credit pulse register is set
   * - 3
     - the sender's credit counter takes the pulse
   * - 4
     - the sender launches a beat with the returned credit

Four credits cover the round trip, so a hop carries a beat in each cycle.
Any further register in the loop makes the round trip 5 cycles. Each hop
would then idle one cycle in five, and the drain would grow to about 490
cycles.

Record FIFO
~~~~~~~~~~~

A snapshot is 8 x (1 + N/8) records, 104 at N = 96, and the FIFO holds
128. A whole snapshot fits with 24 records to spare, so the drain does
not wait for the writer unless memory holds the writer back for most of an
interval. The depth would hold a snapshot up to N = 112.

AXI bandwidth
~~~~~~~~~~~~~

One snapshot is 104 beats of 32 bytes. At one trigger each 512 cycles the
writer needs 104 of 512 cycles, about a fifth of its bandwidth (about
9.75 GB/s of 48 GB/s at 1.5 GHz).

Counter loop
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 666.7
   * - Setup uncertainty
     - -20
   * - Available
     - 646.7
   * - Loop at SS in RVT cells, with clock-to-output and setup (estimate)
     - 360
   * - 5% late derate on the loop (estimate)
     - 18
   * - Slack (estimate)
     - about 269

The loop closes in RVT cells and does not draw on the SLVT share (at most
25% of cells).

Tile outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (estimate)
   * - Cells
     - 36,000
   * - Cell area
     - about 5,300 um2
   * - L-shaped core at 68% utilization
     - 5,300 / 0.68 = about 7,790 um2
   * - Bounding box, with the core three quarters of it
     - about 10,390 um2
   * - Bounding box at 1.3 to 1
     - about 116 x 89 um
   * - Quadrant
     - about 58 x 44.5 um, 2,581 um2

The outline is set from the cell area of the trial synthesis, so that
cells fill 68% of the L-shaped core.

Channels
~~~~~~~~

The widest demand is in the channel between the rows, which carries the
broadcast eastwards from the west column on M4 and M6. At its west end it
holds about 39 shared configuration wires (``cfg_wr``, ``cfg_addr``,
``cfg_wdata``), 3 wires for each tile (``cfg_sel``, ``trig``,
``trig_skip``), the read data and the scan chains that run the length of a
row. A 12 um channel has about 250 M4 and 187 M6 tracks. With the read
buses combined by OR near the tiles the demand is about 120 wires, and
with all eight read buses running to the west column it is about 330.
Either fits, and the first leaves room for straps and buffers. A channel
between two tiles of a row carries the ring hop (67 wires) across it and
the broadcast branches of the two tiles that it serves along it, far
below its vertical tracks.

IR drop
~~~~~~~

The static drop must be at most 3% of 0.63 V at 1.25 times peak power.
Static drop scales with current, so this is 2.4% at peak power. It is
shared as 0.6% (3.8 mV) inside the tile, from its M6 pins to its cells,
and 1.8% (11.3 mV) in the top's grid, from the bumps to the tile pins.
The top takes the larger share because its grid carries the current of all
eight tiles and the SRAMs from bumps 70.7 um apart, while a tile's cells
lie under its M6 pins.

Power
~~~~~

Power is judged at the peak workload of each level (``test=peak`` in the
tile, ``test=workload`` at the top) at SS with extracted parasitics. In
release 1.3 a tile took 15.879 mW and the block 181.633 mW, of which the
eight tiles took 127.03 mW, the four SRAMs 44.82 mW (32.30 mW of it the
fixed energy of their clock edges, and 4 x 3 mW that the specification
assumes) and the top's own logic 9.79 mW. In the tile the accumulators
took 7.57 mW and the shadows 4.58 mW, clock tree included. Release 1.4
must take at most 10.3 mW in a tile and 118.0 mW in the block, 35% less.

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Activity at the peak workload
     - Saving (estimate)
   * - SRAM clock gates
     - top
     - each SRAM written on 624 and read on 624 of 3,162 cycles
     - about 26 mW
   * - upper gates of the accumulators
     - tile
     - bits 8 to 31 clocked about once in 85 cycles at 3 a cycle
     - about 3.9 mW
   * - drain by group
     - tile
     - a group's shadows clocked on 6 of 48 count beats
     - about 3.7 mW

With all three the estimate is about 8.3 mW a tile and 95 mW for the
block. The SRAM saving rests on the SRAM's typical-only view, which charges
its clock edges whatever the enables are, so the block's figure is an
estimate. The rest of each target is kept for what the estimates leave out,
which is the new gates' own clock pins, the select's switching and the
rebalanced clock tree. Leakage (2.4 mW of the block) and threshold
voltage are not changed. The top's wide registers that load on a valid
(the receiver's entries and the packer's record) keep their load enables
without a gate, because together they would save at most 1 mW. The AXI
write data register must never be gated, since it follows the FIFO head
in every idle cycle and ``axi_wdata`` would change at the port.

.. list-table::
   :header-rows: 1

   * - Cells in the tile's outline
     - Area (estimate)
   * - 96 upper gates (ICGx2)
     - +26.6 um2
   * - their enables, an OR of carry, load and reset for each counter
     - +8.4 um2
   * - 8:1 select of 64 bits
     - +36.4 um2
   * - one-hot group register and stage counter (11 flip-flops)
     - +3.3 um2
   * - their next-state logic and the eight shift terms of the shadow gates
     - about +3 um2
   * - buffers on the eight select lines (64 loads each) and repeaters on
       the chain heads' way to the select
     - about +3.5 um2
   * - last chain stage of each group, a multiplexer replaced by an AND
     - about -20 um2
   * - net change
     - about +61 um2, 0.8% of the L-shaped core

The tile's cells filled 67.8% of its core in release 1.3, spares
included, so the change takes it to about 68.6%, just over the band of
67.5 to 68.5% that the utilization target allows, and the outline is at
its limit of 10,400 um2. Area is recovered on paths with slack in the
layout and not by removing function. If that does not suffice, the
counters of a pair share one upper gate, opened by either counter's
carry, a load or reset. A counter that does not carry then takes its
upper bits plus 0, so the gate still replaces a hold, and at the peak
workload the counters of a pair carry in the same cycle. That removes 48
gates and their enables, about 17.5 um2.

The routed tile of release 1.4 holds 5,093 um2 of cells, 79 um2 more than
release 1.3, which is 68.8% of the core in release 1.3's outline. The
upper bits' sum and the wrap flag share one carry chain, and cells on
paths with slack are sized down after the clock tree, which together
took about 120 um2 off the first layout. The shared upper gate was not
tried. The top's
eight SRAM gates are not bound by a utilization target.

