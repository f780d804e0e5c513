Ring protocol model
===================

The ordering and flow control of the valid/credit ring are checked by two
Murphi models in ``model/``. The message model follows whole snapshots through
a short ring of tiles into the receiver, with the trigger unit deciding takes
and skips. The pipeline model follows one ring node cycle by cycle between an
upstream and a downstream node. Both are explicit-state models checked by
Rumur (Debian package ``rumur``), whose generated C is compiled with ``-O2
-mcx16`` and runs on two threads.

``make model`` at the top of the repository, or ``make -C model``, checks both
models and then every faulty variant listed below. It fails if a model
reports an error or a deadlock, if a run exceeds five minutes, or if a faulty
variant is not caught by its expected property. Outputs and traces go to
``build/model/``. These runs are not part of CI.

Message model
-------------

The message model (``ring_messages.m``) contains three tiles, the receiver
with its packer and the trigger unit. Every step of the model is one event,
and events of different units interleave in any order, so the model covers
every relative timing of the units and not only the one that the RTL
produces.

.. list-table:: Message model contents
   :header-rows: 1

   * - Unit
     - State in the model
   * - Trigger unit
     - IN_FLIGHT, the take count and the held timestamp, and a decision
       pipeline of 3 entries (decision register, T2, T3) that delivers each
       take or skip to every tile in the same step
   * - Tile
     - shadow drain position, sequence number, skip count (saturating at 2),
       skip count held for the header, and the forwarding lock of its node
   * - Hop
     - sender's credit counter, credit pulses on their way back, and the
       receiving node's input buffer
   * - Receiver
     - input buffer, packet count, all-received flag and record FIFO full
       flag, which the environment sets and clears at any time

A packet is a header beat and 2 count beats. Each hop has 2 credits, which
keeps a buffer shorter than a packet, as it is at full size (4 against 49
beats). Beats carry their tile, their index and the parity of the tile
sequence number. The header also carries the skip count.

The model checks the following, at the receiver input unless stated:

* ownership: a tile sends its packet once per take (checked at the tile);
* data: every beat arrives once, in order within its packet, and of the
  expected snapshot;
* order: the packets of a snapshot arrive from tile 2 down to tile 0, never
  interleaved, and no beat arrives while no snapshot is in flight;
* no take reaches a tile that is still draining;
* every header of a snapshot carries the same skip count;
* the packer builds each header record with the timestamp of its own take;
* no input buffer overflows and no credit counter exceeds the buffer depth;
* from every reachable state the ring can return to idle with IN_FLIGHT at 0.

The last property is Rumur's liveness check. It proves freedom from
deadlock under the assumption that a full record FIFO drains eventually. It
does not prove that the FIFO drains, which depends on the writer and the
memory buffer.

Pipeline model
--------------

The pipeline model (``ring_pipeline.m``) contains one node with all of its
ring state: the input buffer of RING_DEPTH (4) entries, the credit counter,
the output register, the credit output register, the forwarding lock and
the arbiter between its own packet and forwarded packets, and the shadow
drain position. The upstream node is reduced to its credit counter, its
output register and a source of 3-beat packets. The downstream node is
reduced to its buffer fill and its credit register. One step of the model is
one clock edge, and the inputs of that cycle (take, upstream start and
stall, downstream pop) are chosen freely. The own packet has 5 beats, so
that it is longer than the buffer.

The only stall in the model is a sender without credit. A node takes a beat
from its input buffer only in the edge that loads it into the output
register. Neither the interface nor the specification states a bypass, and
the model has none.

The model has two environment modes. In normal mode the upstream node
stalls and the downstream node pops at random. In full-speed mode the
upstream node sends whenever it holds a credit and has a packet started,
and the downstream node pops a beat in the cycle after it was written, so
that credits return as fast as the protocol allows.

.. list-table:: Credit round trip of one hop
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - sender loads a beat into its output register, credit counter
       decremented
   * - 2
     - receiving node writes the beat into its input buffer
   * - 3
     - receiving node pops the beat into its own output register and sets
       its credit output register
   * - 4
     - sender's credit counter incremented
   * - 5
     - the same credit is spent on the next beat

A credit is away from the counter for 4 edges, so 4 credits let a beat leave
on every edge. With RING_DEPTH at 4 the hop has no margin. The model's credit
counter stands for the counter together with any input register of the
credit pulse that the send decision reads, because both spend a returned
credit on the same edge.

The model checks the following:

* no overflow or underflow of the input buffer or the downstream buffer;
* credit conservation on both hops: credits held, beats in the output
  register and in the buffer, and credit pulses in flight always add up to
  RING_DEPTH;
* no credit counter above RING_DEPTH;
* no interleaving, no lost or repeated beat, and no lost or repeated packet
  in the node's output stream;
* full throughput in full-speed mode: whenever the node has a packet in
  progress, a pending own packet or a beat in its buffer, a beat leaves on
  that edge;
* from every reachable state the node can return to idle.

What the models leave out
-------------------------

The message model has 3 tiles instead of 8, packets of 3 beats instead of
N/2 + 1, and 2 credits per hop instead of 4. Sequence numbers are kept
modulo 2 and skip counts saturate at 2. Count values, the overflow flag,
timestamp validity, the timer and register triggers, CTRL.TRIG_EN, the AXI
writer and the record FIFO depth are not modelled. The FIFO is a full flag.
Because units interleave freely, the model does not count cycles and cannot
show the drain time.

The pipeline model has one node. Its neighbours keep only the state that
acts on the node. The upstream node only sends a stream of packets, and the
downstream buffer holds a count and no data. Packets are 5 and 3 beats
long instead of 49, which does not change the credit loop, because the
credit counter settles within the first 4 beats of a packet.

Neither model has resets, scan, clock gating or the configuration bus.

Rules for the specification
---------------------------

The models pass with the rules below. Each was a choice that the interface
left open, or a rule whose removal the checker showed to be unsafe.

#. IN_FLIGHT is set on the decision edge of a take, not when the shadows
   load.
#. IN_FLIGHT clears on the edge after the receiver writes the beat with
   ``last`` of the eighth packet into its input buffer. Counting headers,
   or any other event earlier in the packet, is not allowed.
#. A tile is draining from its load edge until the edge on which its last
   count beat leaves its output register into the downstream node's buffer.
   A take whose load edge falls within that time, that edge included, is a
   skip. Any later end of draining is also safe at the top, because the
   receiver accepts that beat later still. The tile uses a later end: a
   take at its pins in any cycle up to and including the cycle in which
   its last count beat is on ``ring_out`` is a skip.
#. At a packet boundary the own packet goes first, also when upstream beats
   are waiting in the input buffer. Once a packet has started, the node
   sends only beats of that packet until its ``last`` beat. An own beat
   never fills a cycle in which the forwarded packet's next beat is late.
#. A node returns a credit when a beat leaves its input buffer, never when
   the beat is written. The credit output register is set by the edge that
   pops the beat.
#. A node pops its input buffer only on an edge that loads the popped beat
   into its output register.
#. The credit counter adds a returned credit and subtracts a sent beat on
   the same edge, and both can occur together.
#. A credit pulse sampled high on ``ring_out_credit`` at edge e can pay
   for a beat sent on edge e+1. This holds when the pin goes straight into
   the credit counter, and also when it goes into an input register that
   the send decision reads beside the counter. ``ring_in_valid`` and
   ``ring_in_data`` go straight into the buffer entry. The round trip is
   then 4 cycles. A further register anywhere in the loop makes it 5, and
   RING_DEPTH must then be 5.
#. A buffer can be written and popped on the same edge. A write into a full
   buffer cannot occur, so no bypass for that case is needed.
#. The packer copies the timestamp into a header record when the header
   beat leaves the receiver's input buffer. The next take may overwrite the
   timestamp as soon as IN_FLIGHT clears, because tile 0's header has always
   left the receiver's buffer before its last beat is accepted. This holds
   only while RING_DEPTH is less than N/2 + 1. A deeper buffer needs a second
   timestamp register.
#. The skip count and overflow flag are copied into the header on the load
   edge, as the interface states, and not when the header beat is sent.
#. While the record FIFO stays full the ring stays stopped and every
   trigger is a skip. Progress relies on the writer being enabled and on
   room in the memory buffer.

Faulty variants and bench tests
-------------------------------

The correct models give no counterexample. Each variant below breaks one
rule, and ``make -C model negative`` passes only when the checker stops on
the expected property. Faulty variants run on one thread, so that the search
order, and with it the trace found, is repeatable. The trace length counts
model steps, the start state included. Each fault implies a bench test that
would catch it in the RTL.

.. list-table:: Message model variants
   :header-rows: 1

   * - Variant
     - Fault
     - Property that fails
     - Steps
     - Bench test
   * - ``early_clear``
     - IN_FLIGHT clears on the eighth header
     - take reaches a draining tile
     - 30
     - ``trig_in`` high in every cycle for several snapshots with receiver
       back-pressure. Every snapshot has eight complete packets, the trigger
       in the cycle of the last acceptance is a skip and the one in the next
       cycle is a take.
   * - ``set_at_load``
     - IN_FLIGHT set at the load edge
     - take reaches a draining tile
     - 5
     - Pairs of triggers 1, 2 and 3 cycles apart. The second of each pair
       is a skip and SKIP_COUNT advances by one.
   * - ``forward_first``
     - a waiting upstream packet goes before the own packet
     - packets out of order or interleaved
     - 5
     - A take while the receiver buffer still holds the previous
       snapshot's last beats (FIFO full), then release. Packets arrive from
       tile 7 down to tile 0. At tile level, an upstream header waits in the
       buffer when the shadows load, and the own packet leaves first.
   * - ``resend``
     - the drain restarts after the last beat
     - packet leaves its tile twice for one take
     - 11
     - Every snapshot holds each tile sequence number exactly once.
   * - ``drop_on_stall``
     - a node pops its buffer without a credit
     - beat lost, repeated or out of order
     - 14
     - Receiver back-pressure switched on and off at random during drains,
       with every count checked.
   * - ``credit_on_accept``
     - receiver returns credit on the buffer write
     - input buffer overflow
     - 7
     - Record FIFO full during a drain, with a monitor on every hop that
       holds beats sent minus credits returned within 0 to 4.
   * - ``deep_receiver``
     - receiver buffer as long as a packet
     - header packed with the timestamp of another take
     - 41
     - FIFO full while tile 0's packet arrives and a trigger in the first
       cycle after IN_FLIGHT clears. Tile 0's header record carries the
       earlier take's timestamp. An elaboration assertion holds RING_DEPTH
       below N/2 + 1.
   * - ``late_header``
     - skip count copied when the header is sent
     - tiles report different skip counts
     - 14
     - A trigger during a drain. All eight headers of the next snapshot
       report the same skip count.
   * - ``stuck_full``
     - record FIFO never drains again
     - ring returns to idle (liveness)
     - 94
     - WRITER_EN at 0 for longer than a snapshot during a drain, then set.
       The snapshot completes with no record lost, and triggers meanwhile are
       skipped and counted.

.. list-table:: Pipeline model variants
   :header-rows: 1

   * - Variant
     - Fault
     - Property that fails
     - Steps
     - Bench test
   * - ``shallow``
     - RING_DEPTH 3 with the same round trip
     - bubble in a drain
     - 6
     - ``drain_cycles`` of 392 with no back-pressure. At tile level, with
       credits returned at once, ``ring_out_valid`` is high on every edge
       from the header to the last beat.
   * - ``late_credit``
     - credit register set one edge after the pop
     - bubble in a drain
     - 7
     - As for ``shallow``. The same fault with RING_DEPTH 5 passes.
   * - ``fill_gaps``
     - own beats sent while a forwarded packet stalls
     - packets interleaved
     - 6
     - At tile level, a take while the node forwards a packet whose
       upstream leaves gaps. No own beat appears between the forwarded header
       and its last beat.
   * - ``lost_credit``
     - counter drops a credit returned on a sending edge
     - credits conserved on the output hop
     - 6
     - A drain at full rate, then a second snapshot, which still drains in
       392 cycles. The hop monitor sees 4 credits back when the ring is
       idle.
   * - ``unchecked_pop``
     - forwarding pops an empty buffer
     - input buffer underflow
     - 5
     - The same tile-level gap test, with every forwarded beat checked.
   * - ``credit_at_write``
     - node returns a credit when a beat is written
     - credits conserved on the input hop
     - 3
     - At tile level, ``ring_out_credit`` held low while upstream beats
       arrive. ``ring_in_credit`` stays low until beats leave the buffer,
       and never more than 4 beats are outstanding.

In the ``shallow`` trace the node loads its shadows on edge 1 and sends on
edges 2, 3 and 4. The downstream node pops the header on edge 4, its credit
reaches the counter on edge 5, and the node has no credit for edge 5.

Runs
----

The figures below were measured with ``make -C model`` on two threads.
The check time is the checker's own. Generating and compiling the two verifiers took 8 seconds,
and all faulty variants together about 70 seconds, mostly compilation.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
     - Result
   * - Message model
     - 270,872
     - 1,483,400
     - 3 s
     - no error
   * - Pipeline model
     - 4,780
     - 72,256
     - under 1 s
     - no error

Both models run far inside the five-minute limit, so neither was cut down
for time. Their sizes are the smallest at which the cases above collide.
