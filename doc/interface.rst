Interface
=========

This manual gives everything that is seen at the ports and registers of
``pmu_top`` and ``pmu_tile``. A testbench that drives only the ports must be
able to check every result against it. Cycle numbers count rising edges of
``clk``. "Cycle c" is the clock period that ends with edge c+1, so a signal
that is high in cycle c is sampled at edge c+1.

The tile has one parameter, ``COUNTERS`` (N). N is a multiple of 16 from 48
to 96, and the top instantiates every tile with the default. Each of the 8
lane groups holds N/8 counters. Figures below are for N = 96 unless a
formula is given.

Ports
-----

.. list-table:: ``pmu_top`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - main clock, 1.5 GHz
   * - ``rst_n``
     - in
     - ``clk``
     - reset, active low, synchronous
   * - ``tref_clk``
     - in
     -
     - time reference, 100 MHz, asynchronous to ``clk``
   * - ``tref_rst_n``
     - in
     - none
     - time reference reset, active low, asynchronous
   * - ``ev_inc[2047:0]``
     - in
     - ``clk``
     - event lanes, tile t on bits 256t+255:256t
   * - ``trig_in``
     - in
     - ``clk``
     - trigger, one trigger for each cycle in which it is 1
   * - ``ahb_*``
     - in, out
     - ``clk``
     - AHB-Lite slave (``hsel``, ``haddr[15:0]``, ``htrans``, ``hwrite``,
       ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready`` in;
       ``hreadyout``, ``hresp``, ``hrdata`` out); ``hburst`` and ``hprot``
       are not used
   * - ``axi_*``
     - in, out
     - ``clk``
     - AXI4 write master (``aw``, ``w`` and ``b`` channels, 256-bit data,
       40-bit address, 4-bit ID)
   * - ``irq``
     - out
     - ``clk``
     - interrupt, active high, level
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - scan

.. list-table:: ``pmu_tile`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronous reset, active low
   * - ``ev_inc[255:0]``
     - in
     - event lanes, lane k on bits 2k+1:2k
   * - ``trig``, ``trig_skip``
     - in
     - take and skip from the trigger unit
   * - ``cfg_sel``, ``cfg_wr``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - register access
   * - ``cfg_rdata[31:0]``
     - out
     - read data, 0 when not read
   * - ``tile_id[2:0]``
     - in
     - tile number, tied at the top
   * - ``ring_in_valid``, ``ring_in_last``, ``ring_in_data[63:0]``
     - in
     - ring from upstream
   * - ``ring_in_credit``
     - out
     - credit to upstream
   * - ``ring_out_valid``, ``ring_out_last``, ``ring_out_data[63:0]``
     - out
     - ring to downstream
   * - ``ring_out_credit``
     - in
     - credit from downstream
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan

Every tile port is timed on ``clk``. All ports of both levels are scalars
or packed vectors.

Counting
--------

Lane k (0 to 127) of a tile is ``ev_inc[2k+1:2k]``. Its value in a cycle is
the number of events in that cycle, 0 to 3. Lane k belongs to group k/16.

Counter c (0 to N-1) belongs to group g = c / (N/8), with index j = c mod
(N/8) inside the group. It counts lane 16g + s, where s is its 4-bit lane
select.

Every counter is a 32-bit accumulator that wraps at 2^32. An event in cycle
c is counted under the configuration (lane select, group enable, tile
enable) that the tile holds in cycle c+1, so a write at the tile's pins in
cycle w applies to the events of cycle w on. A counter adds the increment of
its lane only while its group is enabled and the tile is enabled, and adds
0 otherwise.

Snapshots
---------

A take loads every counter into its shadow and restarts the counter in the
same edge. Nothing is lost: an event is reported in exactly one snapshot.

At the top, a trigger in cycle t is a cycle in which ``trig_in`` is 1, or
the cycle after a write of 1 to TRIGGER bit 0 completes, or a timer
expiry. It is ignored while CTRL.TRIG_EN is 0. The trigger unit decides at
edge t+1:

* take, if no snapshot is in flight;
* skip, if a snapshot is in flight.

A take in cycle t reports, for every counter, the events of cycles t0+1
to t, where t0 is the cycle of the previous take (or the end of reset).
Events from cycle t+1 on go to the next snapshot. The shadows load at edge
t+4 in every tile. The bench reports this distance as
``trigger_load_cycles`` = 4.

A snapshot is in flight from the decision edge of its take until the
receiver has accepted the last beat of all eight packets. The receiver
accepts a beat at the edge that ends the cycle in which the beat is on tile
7's ring output. If the last beat of the eighth packet is accepted at edge
a, IN_FLIGHT is 0 from edge a+1 on. A trigger in the cycle that ends with
edge a+1 is therefore still a skip, and one in the next cycle is a take.

With nothing stalling the ring, for a take in cycle t tile 7's header is
accepted at edge t+6 and tile 0's last beat at edge t+397, so IN_FLIGHT is
0 from edge t+398. A trigger in cycle t+397 is therefore a skip, and one
in cycle t+398 a take.

At a tile's own pins, ``trig`` high in cycle u loads the shadows at edge
u+3 and reports the events of cycles up to u-1 at the tile's
``ev_inc``. ``trig_skip`` high in cycle u counts one skip. Both high counts
as a skip. A take at the tile's pins in any cycle up to and including the
cycle in which the last beat of its previous packet is on ``ring_out`` is
also counted as a skip, and no load happens.

Skip count and overflow
-----------------------

Each tile holds a skip count (8 bits, saturating at 255) and an overflow
flag. Both are copied into the header of the snapshot at its load edge and
cleared on that same edge. The header therefore reports:

* skip count: the triggers that were skipped after the previous take and
  before this one. At the tile's pins these are the skips in the cycles
  after the previous take's ``trig`` cycle and before this take's;
* overflow: 1 if any accumulator of the tile wrapped in an add at an edge
  after the previous load edge and before this load edge.

A skip or a wrap during a drain therefore belongs to the next snapshot, in
every tile alike.

Ring packets
------------

After a load each tile sends one packet of N/2 + 1 beats: one header beat,
then N/2 count beats. ``last`` is 1 on the final count beat only. For
``trig`` in cycle u, the header beat is on ``ring_out`` in cycle u+4 when
the node is at a packet boundary and holds a credit, and the count beats
follow as credits allow.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - tile number (``tile_id`` pins)
   * - 7:3
     - 0
   * - 15:8
     - N
   * - 31:16
     - tile sequence number: loads of this tile since reset, 0 for the first
   * - 39:32
     - skip count
   * - 40
     - overflow flag
   * - 63:41
     - 0

Count beat b (1 to N/2) carries counter 2b-2 in bits 31:0 and counter 2b-1
in bits 63:32.

The ring is valid/credit. A beat is transferred in every cycle in which
``ring_out_valid`` is 1. The sender sends only while it holds a credit, and
the receiver returns one credit by a one-cycle pulse on its credit output
for each beat that leaves its input buffer. After reset a sender holds as
many credits as the receiver's buffer has entries (``RING_DEPTH``, 4). All
ring outputs come from registers, and every ring input goes straight into a
register. A beat launched at edge e is written into the receiver's buffer
at edge e+1, can leave it at edge e+2 with its credit pulse launched on the
same edge, and that credit, sampled at edge e+3, pays for a beat launched
at edge e+4. The round trip of one hop is therefore 4 cycles, equal to the
buffer depth, so a hop can carry a beat in every cycle.

A node forwards packets from upstream and inserts its own packet between
them. At a packet boundary its own pending packet goes first. Packets are
never interleaved. At the top the ring runs from tile 0 to tile 7, and the
receiver takes tile 7's output. Tile 0's ring input is tied idle. The
packets of one snapshot therefore reach the receiver in the order tile 7,
tile 6, down to tile 0.

The drain of one snapshot, counted at the receiver from the cycle in which
it accepts the first header beat to the cycle in which it accepts the last
count beat, both included, is 8 x (N/2 + 1) = 392 cycles when nothing
stalls the ring, and must not exceed 400.

Records
-------

Each packet becomes one header record and N/8 count records, 256 bits
each, in the order that the beats arrive. A snapshot is 8 x (1 + N/8) = 104
records.

.. list-table:: Header record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - header beat as received
   * - 127:64
     - timestamp of the take
   * - 159:128
     - snapshot number: takes since reset, 0 for the first
   * - 160
     - timestamp valid
   * - 255:161
     - 0

Count record r (1 to N/8) holds count beats 4r-3 to 4r in bits 63:0,
127:64, 191:128 and 255:192, so bits 32i+31:32i hold counter 8r-8+i.

The timestamp is the value of the time counter as seen in the ``clk``
domain at the take's decision edge. The time counter is 0 up to and
including the third ``tref_clk`` rising edge after ``tref_rst_n`` rises
(the fourth, for a release just before an edge), and adds 1 at each later
rising edge. It reaches the ``clk``
domain through a two-stage synchronizer, so a timestamp lies between the
counter value 3 ``tref_clk`` cycles before the decision edge and the value
at it. Between two resets of the time reference, timestamps of successive
valid records never decrease.
Timestamp valid is STATUS.TIME_VALID at the take's decision edge, the
same in all eight header records of the snapshot. TIME_VALID is 0 when the
time reference is in reset or has not been counting since its reset for at
least two ``tref_clk`` edges. It falls about four ``clk`` cycles after the
third ``tref_clk`` rising edge at which ``tref_rst_n`` is low, so a take
decided before then carries the count from before the reset, marked valid.

Record FIFO and memory buffer
-----------------------------

Records wait in a 128-record FIFO. The AXI writer copies them, in order,
into a circular buffer in memory at BUF_BASE of BUF_SIZE bytes. Both are
multiples of 512 bytes (16 records). WR_PTR and RD_PTR are byte offsets
into the buffer. The writer never writes a record that would make WR_PTR
reach RD_PTR, so at most BUF_SIZE - 32 bytes hold unread records. Software
reads records from RD_PTR up to WR_PTR and then writes the new RD_PTR.

The writer only issues INCR bursts of 32-byte beats (``awsize`` 5,
``awlen`` 0 to 15), which never cross a 512-byte boundary. ``awid`` is 0,
``awcache`` is 0011, ``awprot`` is 000, ``wstrb`` is all ones and
``bready`` is always 1. Up to 4 bursts may be outstanding. Write data
follows the order of the addresses, and a burst's data may start before
its address is accepted, at the earliest in the cycle after its
``awvalid`` rises.
WR_PTR advances by the burst's size at edge b+3 for a write response in
cycle b (``bvalid`` 1 in that cycle). A response other than OKAY sets
IRQ_STATUS.AXI_ERR and counts in AXI_ERR_COUNT. In release 1.2 the writer
goes on; from release 1.2.1 on it also stops the writer (Write errors).
The data of that burst are counted as written, and no burst is written
again.

The writer decides one burst at a time. A burst at offset O holds L
records, where L is the smallest of:

* the records in the FIFO that no earlier burst holds, counted three cycles
  before the decision;
* the free records, (RD_PTR - O - 32) modulo BUF_SIZE, divided by 32;
* the records up to the next 512-byte boundary;
* 16.

The smallest of the last three is the burst's full length. While the packer
builds a snapshot, from the first beat of tile 7's packet at the receiver
until the last record of the snapshot has entered the FIFO, the writer
issues only bursts of full length and waits for records otherwise. Once the
packer is idle, it flushes the waiting records in a shorter burst. Because
the count is three cycles old, that burst can leave out the last record of
the snapshot, which then follows in a burst of its own.

A decision needs WRITER_EN, a BUF_SIZE other than 0, no address waiting for
``awready``, fewer than 4 bursts without their write response, and an L of
at least 1. No decision is made in the three cycles after a decision, or in
the four cycles after the data phase of a write to CTRL, BUF_BASE_LO,
BUF_BASE_HI, BUF_SIZE or RD_PTR, so that every decision sees the new
pointers and settings. ``awvalid`` rises at the edge that ends the decision
cycle. ``awaddr`` and ``awlen`` change only at that edge and hold the last
burst while ``awvalid`` is 0. They are 0 from the second edge at which
``rst_n`` is sampled low until the first burst after reset.

When the FIFO is full the receiver withholds credits, so the ring stops
and the snapshot stays in flight. Later triggers are skipped and counted.
No record is dropped. A take while the FIFO is full, with no snapshot in
flight, loads the shadows as usual, and its packets wait in the tiles.

Write errors
------------

From release 1.2.1 (revision 0x03) on, a write response other than OKAY
stops the writer, so that records stop going to a memory whose write path
has failed. Release 1.2 (revision 0x02) sets AXI_ERR and goes on.

For a response other than OKAY in cycle b (``bvalid`` 1 and ``bresp`` not
0 in that cycle):

* CTRL.WRITER_EN is 0 from edge b+3. The same edge sets IRQ_STATUS.AXI_ERR,
  adds 1 to AXI_ERR_COUNT and advances WR_PTR past the burst, unless a
  BUF_SIZE write has cleared the pointers since the burst was decided
  (Registers). Such a burst still stops the writer and counts.
* A decision in cycle c needs WRITER_EN in cycle c-1. The writer can
  therefore still decide a burst in cycles up to b+3, whose ``awvalid``
  rises at edge b+4 at the latest. It decides no burst from cycle b+4 on
  until software sets WRITER_EN again.
* A burst that was decided before that goes on as if nothing had
  happened. ``awvalid`` stays 1 until ``awready``, and every beat of the
  burst is sent, also beats that went out before the address was accepted
  and beats that follow the stop. Its response is taken like any other.
  A response other than OKAY to it stops the writer again by the same
  rule.
* While the writer is stopped, WR_PTR advances only with the responses of
  bursts decided before the stop, then holds. RD_PTR, BUF_SIZE and
  FILL_LEVEL are written as usual, and IRQ_STATUS.FILL follows WR_PTR and
  RD_PTR as usual. The FIFO keeps the records that no decided burst holds
  and takes new ones from the packer. When it is full the receiver
  withholds credits, as in Record FIFO and memory buffer: the ring stops,
  the snapshot stays in flight and later triggers are skipped and counted.
  No record is dropped.

Software restarts the writer by writing CTRL with WRITER_EN 1, and
clears AXI_ERR by writing 1 to it. The writer then goes on from the record
after the last burst that it decided, in the FIFO's order. No burst is
repeated: the records of a burst that received an error are counted in
WR_PTR and are not written again.

Where requests meet:

* A write of CTRL whose data phase is in cycle b+2 ends at edge b+3 too.
  WRITER_EN is 0 after that edge whatever the write held, and TRIG_EN and
  TIMER_EN take the written values. A write with its data phase in cycle
  b+3 or later sets WRITER_EN as written. A write with its data phase in
  cycle b+1 or earlier is cleared at edge b+3.
* Responses other than OKAY to several outstanding bursts, in cycles b1,
  b2 and so on, each clear WRITER_EN at their own edge b+3, each count
  in AXI_ERR_COUNT, and each advance WR_PTR. Software that sets WRITER_EN
  between two of them is overruled by the later one. Up to 4 bursts can be
  outstanding when the first error arrives, and the last decision can
  follow it, so software that restarts the writer should first see WR_PTR
  stop moving and AXI_ERR_COUNT stay still for as long as the memory takes
  to answer.
* CTRL holds TRIG_EN and TIMER_EN beside WRITER_EN. Software that changes
  them by reading CTRL and writing it back can read WRITER_EN 1 before the
  stop and write it after, which restarts the writer. While AXI_ERR is set,
  such a write should therefore hold WRITER_EN at 0, or software should
  read CTRL again after it.
* A write of 1 to IRQ_STATUS.AXI_ERR whose data phase is in cycle b+2
  leaves the bit set, as for every status bit.
* An error during a snapshot's drain stops the writer as at any other
  time, and the drain goes on into the FIFO. If the FIFO fills before the
  snapshot's last record, the snapshot waits in flight, with IN_FLIGHT 1,
  until software restarts the writer and the FIFO has room again. The
  triggers in the meantime are skipped and counted, and LAST_DRAIN of that
  snapshot includes the wait. This needs more than 128 records in the FIFO
  that no decided burst holds, counting the snapshot's records still to
  come, so with the FIFO empty at the take the snapshot completes as
  usual.
* ``rst_n`` clears CTRL as before, so WRITER_EN is 0 after reset, and it
  clears the response stages, so an error taken before reset leaves no
  trace after it. The rule for bursts outstanding at ``rst_n`` is in
  Resets. An error response to such a burst that arrives after the reset
  would clear a WRITER_EN that software has just set. ``tref_rst_n`` does
  not touch the writer: an error stops it and software restarts it as
  without that reset.

Fill level
----------

IRQ_STATUS.FILL tells software that the memory buffer holds at least
FILL_LEVEL bytes of unread records, so that it does not need to poll
WR_PTR. FILL_LEVEL and the FILL bit exist from release 1.1 on. Release
1.0.1 reads 0 at offset 0x048 and has no bit 3 in IRQ_STATUS or IRQ_ENABLE.
Both read revision 0x01 in ID, so software tells release 1.1 by writing a
level other than 0 to FILL_LEVEL and reading it back. From revision 0x02
on, the revision tells.

FILL_LEVEL is a byte count, like the pointers. Bits 31:5 are written and
bits 4:0 read 0, so the level is a whole number of 32-byte records. A level
of 0, the reset value, stops hardware from setting FILL. FILL keeps its
value until it is cleared, so software clears it after writing a level of
0 or BUF_SIZE.

The unread amount U is computed in bytes from the values that WR_PTR,
RD_PTR and BUF_SIZE hold in one cycle. U is WR_PTR - RD_PTR when RD_PTR is
not above WR_PTR, and WR_PTR - RD_PTR + BUF_SIZE otherwise, modulo 2^32.
While both pointers lie inside the buffer, U is at most BUF_SIZE - 32,
because the writer never lets WR_PTR reach RD_PTR. Software must keep
RD_PTR below BUF_SIZE. Otherwise U still follows the rule, but it no
longer counts unread bytes.

The comparison is pipelined. With U(c) and L(c) the unread amount and
FILL_LEVEL in cycle c, hardware sets FILL at edge c+1 when all of the
following hold:

* L(c) is not 0;
* BUF_SIZE in cycle c is not 0;
* U(c-2) is at least L(c);
* neither cycle c-1 nor cycle c-2 is the data phase of a 32-bit write
  (OKAY response) to RD_PTR or BUF_SIZE.

FILL is set at every edge at which these hold, not only at the first, so a
clear written while the buffer is still at or above the level is
overridden and the interrupt is not lost. The last condition drops the
two comparisons made with the old RD_PTR or BUF_SIZE. Software can
therefore write RD_PTR after reading records and clear FILL in the next
transfer, and FILL is set again, two edges after the clear at the
earliest, only if the unread records still reach the level.

.. list-table:: Fill timing
   :header-rows: 1

   * - Event
     - Register changes at edge
     - First edge that sets FILL from the new value
     - ``irq`` rises at edge
   * - write response in cycle b
     - b+3 (WR_PTR)
     - b+6
     - b+7
   * - RD_PTR write, data phase in cycle d
     - d+1
     - d+4
     - d+5
   * - BUF_SIZE write, data phase in cycle d
     - d+1 (BUF_SIZE, and both pointers cleared)
     - none, because U is 0 until WR_PTR advances
     - none
   * - FILL_LEVEL write, data phase in cycle d
     - d+1
     - d+2
     - d+3

The ``irq`` column applies when IRQ_ENABLE bit 3 is 1, FILL was 0 and no
other enabled status bit is 1.

.. list-table:: Fill level where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - RD_PTR or FILL_LEVEL write whose data phase ends at the edge at
       which WR_PTR advances
     - Both registers take their new values at that edge. No order is
       needed, because the rule above is applied in every cycle.
   * - BUF_SIZE write whose data phase ends at the edge at which WR_PTR
       would advance
     - The write wins. Both pointers are 0 after that edge, the burst is
       not added, and U is 0 until a pointer changes again.
   * - write of 1 to FILL whose data phase ends at an edge that sets FILL
     - FILL stays 1.
   * - write of 1 to FILL in the transfer after an RD_PTR write, with data
       phases in cycles d and d+1
     - FILL is 0 after edges d+2 and d+3, and is set at edge d+4 only if
       U(d+1) reaches the level.
   * - ``rst_n``
     - FILL_LEVEL, FILL and IRQ_ENABLE bit 3 are 0 from the second edge at
       which ``rst_n`` is sampled low, and ``irq`` is 0 from that edge.
       FILL is not set again until a level other than 0 is written.
   * - ``tref_rst_n``
     - FILL_LEVEL, FILL and ``irq`` are not affected.
   * - FILL_LEVEL 0
     - FILL is never set by hardware. A FILL that was set before the level
       was written stays set until it is cleared.
   * - FILL_LEVEL above BUF_SIZE - 32
     - The level is kept as written. It is never reached while the
       pointers lie inside the buffer, so FILL is not set.
   * - BUF_SIZE 0
     - The writer is stopped and FILL is not set, whatever RD_PTR holds. A
       FILL that was set before stays set until it is cleared.
   * - ``rst_n`` while bursts are outstanding
     - Not allowed (Resets). The writer forgets the bursts, and a write
       response that arrives after the reset would move WR_PTR as any
       other.

Registers
---------

All registers are 32 bits wide. Every access with ``hsize`` other than 2,
at any address, receives the two-cycle ERROR response and changes nothing.
A 32-bit access to an address outside the map reads 0 and ignores writes,
with an OKAY response. Bursts are accepted as a series of single transfers.

Every access inserts a fixed number of wait states, the cycles of its data
phase in which ``hreadyout`` is 0. ``hreadyout`` is 1 in every other cycle.
A read outside the tile window returns the values that the registers
hold in its wait state.

.. list-table:: Wait states
   :header-rows: 1

   * - Access
     - Wait states
   * - 32-bit read outside the tile window
     - 1
   * - 32-bit write outside the tile window
     - 0
   * - 32-bit read in the tile window
     - 6
   * - 32-bit write in the tile window
     - 0, and 1 when its address phase is in the first cycle after reset
   * - ``hsize`` other than 2
     - 1, with ``hresp`` 1 in both cycles of the ERROR response

The tiles leave reset two edges after the slave, so a tile window write in
the first cycle after reset waits one cycle for them. A tile read passes the
configuration stage beside the tile in both directions, which gives it 6
wait states in every cycle after reset. A tile window write reaches the tile
two edges after its data phase.

A write of 1 to an IRQ_STATUS bit clears the bit at the edge that ends
the write's data phase. Register bits that no row of the tables below
names read 0 and ignore writes, and TRIGGER reads 0. When hardware sets an IRQ_STATUS bit in the same
cycle in which software clears it, the bit stays set. ``irq`` comes from a
register, and it is 1 in cycle c+1 when an IRQ_STATUS bit and the same
IRQ_ENABLE bit are both 1 in cycle c.

The timer starts only when TIMER_EN changes from 0 to 1, and a CTRL write
that leaves TIMER_EN at 1 does not restart it. With s the first cycle in
which TIMER_EN is 1, the timer's triggers fall in cycles s + INTERVAL,
s + 2 INTERVAL and so on, and an INTERVAL below 2 counts as 1. Each period
uses the INTERVAL held in the cycle before the trigger that starts it, and
the first period the one held in cycle s-1, so a new INTERVAL applies from
the next timer trigger on. A timer trigger falls in cycle c only if
TIMER_EN was 1 in cycle c-1, so one can fall in the first cycle in which
TIMER_EN is 0.

A write to BUF_SIZE with its data phase in cycle d
clears WR_PTR and RD_PTR at edge d+1. A response in cycle d-2 or later to
a burst whose ``awvalid`` rose at edge d+1 or earlier is not added to
WR_PTR, so software must clear WRITER_EN and wait for idle before it
changes the buffer.

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x504D5505
     - bits 31:8 block identifier 0x504D55, bits 7:0 revision (0x05 in
       release 1.4, 0x04 in release 1.3, 0x03 in release 1.2.1, 0x02 in
       release 1.2)
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 TRIG_EN (accept triggers), bit 1 TIMER_EN, bit 2 WRITER_EN;
       from release 1.2.1 on a write response other than OKAY clears
       WRITER_EN (Write errors)
   * - 0x008
     - TRIGGER
     - WO
     - 
     - writing 1 to bit 0 requests one trigger
   * - 0x00C
     - INTERVAL
     - RW
     - 0
     - timer period in ``clk`` cycles, below 2 counted as 1; when each
       period starts and which value it uses is given above the table
   * - 0x010
     - STATUS
     - RO
     -
     - bit 0 IN_FLIGHT, 1 TIME_VALID, 2 FIFO_EMPTY, 3 FIFO_FULL,
       4 BUF_FULL, 5 TILES_READY. FIFO_EMPTY and FIFO_FULL count the
       records in the FIFO, including those that a decided burst holds,
       and not the one or two records that the writer has taken out for
       the W channel. BUF_FULL is 1 when the record after the last decided
       burst has no room, from the second edge after the decision on, and
       has no meaning while BUF_SIZE is 0. TILES_READY is 1 from the
       second cycle after ``rst_n`` is sampled high, so every read after
       reset returns 1
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 SNAPSHOT (the last record of a snapshot entered the FIFO),
       1 SKIP (a trigger was skipped), 2 AXI_ERR, 3 FILL (the unread
       records reached FILL_LEVEL)
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - same bits; ``irq`` is 1 while any enabled status bit is 1
   * - 0x01C
     - SNAP_COUNT
     - RO
     - 0
     - takes since reset; a take of a trigger in cycle t counts from
       edge t+2
   * - 0x020
     - SKIP_COUNT
     - RO
     - 0
     - skipped triggers since reset, saturating; a skip of a trigger in
       cycle t counts from edge t+2
   * - 0x024
     - LAST_DRAIN
     - RO
     - 0
     - drain cycles of the last completed snapshot, counted as above;
       a snapshot's figure is taken at the edge at which IN_FLIGHT falls
   * - 0x028
     - BUF_BASE_LO
     - RW
     - 0
     - buffer address bits 31:9 in bits 31:9; bits 8:0 read 0
   * - 0x02C
     - BUF_BASE_HI
     - RW
     - 0
     - buffer address bits 39:32 in bits 7:0
   * - 0x030
     - BUF_SIZE
     - RW
     - 0
     - buffer size in bytes, bits 8:0 read 0; 0 stops the writer. A write
       clears WR_PTR and RD_PTR
   * - 0x034
     - WR_PTR
     - RO
     - 0
     - offset of the next record to be acknowledged
   * - 0x038
     - RD_PTR
     - RW
     - 0
     - offset up to which software has read; bits 4:0 read 0
   * - 0x03C
     - TIME_LO
     - RO
     -
     - time bits 31:0 as seen in the ``clk`` domain; a read captures
       TIME_HI
   * - 0x040
     - TIME_HI
     - RO
     -
     - time bits 63:32 captured by the last read of TIME_LO
   * - 0x044
     - AXI_ERR_COUNT
     - RO
     - 0
     - write responses other than OKAY, saturating
   * - 0x048
     - FILL_LEVEL
     - RW
     - 0
     - unread bytes in the memory buffer that set IRQ_STATUS.FILL, bits
       4:0 read 0; 0 turns FILL off

The tile window is 0x1000 to 0x17FF. Register a (0 to 63) of tile t is at
0x1000 + 0x100 t + 4a, and reaches the tile as ``cfg_addr`` = a. From
0x1800 up an address is outside the map.

.. list-table:: Tile registers
   :header-rows: 1

   * - ``cfg_addr``
     - Name
     - Access
     - Reset
     - Contents
   * - 0 to N/8-1
     - LANE_SEL0 to LANE_SEL11
     - RW
     - j of each counter
     - LANE_SELk bits 4i+3:4i hold the select of counter 8k+i
   * - 16
     - GROUP_EN
     - RW
     - 0xFF
     - bit g enables group g
   * - 17
     - TILE_CTRL
     - RW
     - 0
     - bit 0 TILE_EN
   * - 18
     - TILE_INFO
     - RO
     -
     - bits 2:0 tile number, bits 15:8 N
   * - 19
     - TILE_STATUS
     - RO
     - 0
     - bits 15:0 sequence number of the next snapshot, 23:16 skip count,
       24 overflow flag, 25 draining; the skip count counts a skip at the
       pins in cycle u from edge u+2

TILE_EN stops only the increments. A disabled tile still takes triggers,
sends its packet, which reports only what was counted while the tile was
enabled, and forwards ring traffic, so every snapshot has eight packets.

At a tile's pins, a write is ``cfg_sel`` and ``cfg_wr`` high in one cycle
with ``cfg_addr`` and ``cfg_wdata``, taken at the next edge. A read is
``cfg_sel`` high with ``cfg_wr`` low. ``cfg_rdata`` then holds, in the
next cycle, the value that the register had in the read cycle, and 0 in
every cycle that follows no read.

A tile register write reaches the tile within 3 cycles of the end of its
AHB data phase. The order between such a write and events or triggers in
those 3 cycles is free.

Resets
------

``rst_n`` is synchronous to ``clk``: it is asserted and released on
``clk`` edges and timed as an input with the AHB budget. It must stay low
for at least 8 ``clk`` cycles while ``clk`` runs. It resets every ``clk``
register of the top and the tiles. The AHB front end and the AXI valid
outputs take it directly: ``ahb_hreadyout`` is 1 and ``axi_awvalid`` and
``axi_wvalid`` are 0 from the first edge at which ``rst_n`` is sampled low,
and the slave accepts an address phase in the first cycle after
``rst_n`` is sampled high. The rest of the top leaves reset one edge later
and the tiles two edges later, and the slave inserts wait states on the
tile window until then. Events in the cycles before the tiles leave reset
are not counted. The time counter runs on. ``rst_n`` must be asserted
together with the reset of the AXI interconnect, or while no burst is
outstanding, because the writer forgets its bursts and a late response
would be taken as one to a new burst.

At a tile's own pins ``rst_n`` must stay low for at least 8 cycles, and the
ring nodes on both sides must be reset with it, as in the top, because the
tile's credit counter restarts at ``RING_DEPTH``. The tile takes
configuration accesses and triggers from the first cycle after ``rst_n``
is sampled high.

``tref_rst_n`` is asynchronous. It must stay low for at least 4
``tref_clk`` cycles while ``tref_clk`` runs. It restarts the time counter
from 0. The time valid flag falls one ``tref_clk`` cycle before the counter
is cleared, and rises two cycles after the counter restarts. A take
decided while STATUS.TIME_VALID is 0 has timestamp valid 0 (Records).
Nothing in the ``clk`` domain is reset.
After power-up, TIME_VALID and the timestamps are defined only once
``tref_rst_n`` has been low for 3 ``tref_clk`` cycles and the synchronizer
has passed that state on (about 4 ``clk`` cycles more).

Scan
----

``scan_en`` is 0 in normal operation. In shift mode both clocks run at 100
MHz and ``scan_en`` is 1. The tile has 8 chains and the top 16, from
``scan_in`` to ``scan_out``. Chains are stitched in the layout, and in the
RTL ``scan_out`` is 0.
