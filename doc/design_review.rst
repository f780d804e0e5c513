Design review
=============

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Each row below is a fault that was shown with a failing case, and the
specification carries its fix. Rows R11 to R16 are later cases, found
while the blocks were closed, which the specification now covers as well.
Rows R17 to R21 come from the review of the fill-level interrupt of release
1.1, whose specification, the section Fill level of the interface manual,
and RTL patch were worked through before its layout change. Rows R22 to
R29 come from the review of the spare cells and the revision field of
release 1.2 (Specification, Spare cells and Revision field), worked through
before their layout with the layouts of release 1.0.1. Rows R30 to R34 come
from the review of the writer stop of release 1.2.1, whose specification, the
section Write errors of the interface manual, and RTL patch were worked
through before its metal change. Rows P1 to P9 come from the review of the
power design of release 1.4 (Specification, Clock gates, Drain and Power),
worked through before its RTL. A bench run is written as
``LEVEL:TEST``, the run of the tile's or the top's testbench with
``+test=TEST``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 15 15

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - At sign-off
   * - R1
     - A group's clock gate powers up closed and stays closed during
       reset, so its accumulators keep random values and the first
       snapshot reports garbage (X in four-state simulation).
     - high
     - Each clock gate's enable includes the reset of its domain, and the
       minimum reset length covers the gate's latch.
     - ``tile:reset``, ``top:reset_clk``, ``top:reset_both``
     - gatesim, from three random starts and from all ones
   * - R2
     - Behind a two-stage reset synchronizer the AHB slave is still in
       reset at the master's first address phase. The write is lost with
       an OKAY response, and the AXI valids stay high for two edges into
       reset.
     - high
     - ``rst_n`` is the fabric's reset, taken directly by the AHB front
       end and the AXI valid outputs. The tile window waits for the
       tiles' reset stage.
     - ``top:reset_clk``
     - bench, gatesim
   * - R3
     - A time-reference reset at a count of 2^40 changes two Gray bits and
       the valid flag on one edge, and the ``clk`` side can decode 2^41-1
       marked valid.
     - medium
     - The valid flag falls one ``tref_clk`` cycle before the counter
       clears and rises after it restarts. A maximum delay below one
       ``clk`` period holds the Gray bits together.
     - ``top:reset_tref``, ``top:reset_both``
     - crossings (synchronizer structure), constrained (maximum delay)
   * - R4
     - A skip at cycle 202 of a drain is reported by the tiles that build
       their header after it and not by the others, so the tiles disagree
       on the snapshot.
     - medium
     - The skip count and the overflow flag are copied into the header on
       the load edge and cleared on it.
     - ``tile:skip``, ``top:skip``, message model variant ``late_header``
     - bench
   * - R5
     - A disabled group whose lanes fire 3 restarts at 3 on each load, so
       its counters report 3 in every later snapshot.
     - medium
     - L1 is forced to 0 while the group is disabled.
     - ``tile:config``, ``top:config``
     - bench
   * - R6
     - An input register, the decision, T2, T3 and the shadow make five
       registers, so the trigger reaches the shadows in 5 cycles, over
       the limit of 4.
     - medium
     - The decision register samples ``trig_in`` directly, leaving four
       registers from pin to shadow.
     - ``top:workload``
     - goals (``bench_trigger_load_cycles`` at most 4)
   * - R7
     - A byte write to the tile window writes all 32 bits, so the other
       counters of that select word take stale data.
     - medium
     - The tile window accepts 32-bit accesses only and answers narrower
       ones with ERROR.
     - ``top:registers``
     - bench
   * - R8
     - Groups 4 to 7 need about 2,140 um2 of cells in the 2,581 um2
       south-east quadrant, 83% before the ring logic.
     - high
     - Quadrants of about equal cell area. The group placement of R13
       replaces the split of groups 4 to 7.
     - ``check_tile_floorplan`` (quadrant fill)
     - not checked (placement reports the whole core's utilization)
   * - R9
     - A plain 300 ps input delay against the top's clock port ignores the
       380 to 480 ps of insertion delay to the lane registers, so all
       2,048 lanes fail hold.
     - medium
     - Port budgets count from the mean clock arrival at the port
       registers at both levels, with a minimum input delay of 0.
     - sign-off timing of the tile and the top, hold at the fast corner
     - sdc, clocks, slack
   * - R10
     - Registering ring data and credit at both ends of a hop makes the
       round trip 5 cycles against 4 credits. Each hop idles one cycle in
       five, and the drain grows to about 490 cycles.
     - medium
     - The input buffer is at least as deep as the credit round trip,
       which is held at 4 cycles.
     - ``tile:peak``, ``tile:ring``, ``top:workload``, pipeline model
       variants ``shallow`` and ``late_credit``
     - goals (``bench_drain_cycles`` at most 400)
   * - R11
     - A disabled tile leaves the in-flight flag set for ever. Four
       packets arrive, the receiver waits for eight, and every later
       trigger is skipped.
     - high
     - The tile enable stops only the increments. A disabled tile still
       takes triggers, sends its packet and forwards ring traffic.
     - ``tile:config``, ``top:config``
     - bench
   * - R12
     - ``rst_n`` is listed as asynchronous among the top's ports but timed
       as synchronous with no synchronizer. A release inside the setup
       window of a 1.5 GHz edge lets the AHB front end and the rest of
       the top leave reset in different cycles.
     - high
     - ``rst_n`` is synchronous to ``clk``, asserted and released on its
       edges and constrained with an input delay. Only ``tref_rst_n`` is
       asynchronous.
     - ``top:reset_clk``
     - sdc, constrained, crossings
   * - R13
     - Splitting groups 4 to 7 (counters in the south-east quadrant,
       shadows in the north-west) brings 1,536 accumulator bits and the
       ring, about 1,603 wires, through the 44.5 um edge below the notch,
       where M4 and M6 have about 1,622 tracks before straps. The loads of
       one T3 also lie about 100 um apart.
     - high
     - Each group keeps its counters beside its shadows, groups 0 to 4 in
       the west half and 5 to 7 in the south-east quadrant (about 62% and
       71% local fill, estimate).
     - ``check_tile_floorplan`` (group regions)
     - routing, slack of the tile
   * - R14
     - Chains stitched by location end on whatever flop lies last. Four
       tile chains ended on shadow flops and 15 of the top's 16 on top
       flops without reset, so ``scan_out`` stayed unknown after reset in
       functional mode in the four-state run of the stitched top.
     - medium
     - Each tile chain ends on a counter flop, which the group's reset
       stage clears, and each top chain ends in the last tile of its loop.
     - ``check_tile_floorplan`` and ``check_top_floorplan`` (chain ends),
       four-state runs of every netlist
     - none (the sign-off command does not trace chains)
   * - R15
     - Both levels count port budgets from the mean clock arrival at their
       own registers. The top's tree clocked the tiles' registers about
       50 ps after the top's, so every lane needed hold buffers at the top,
       and flat timing, whose mean is over the tiles' registers, missed
       setup by 29 ps on the lanes and hold by 3 ps on ``ahb_hrdata``.
     - high
     - The top's tree clocks each tile pin at the top's mean arrival less
       the tile's insertion delay, and the top repairs hold only after
       global routing. The specification no longer claims that buffers
       alone carry the lane budget to the die edge.
     - flat timing and skew of the final layouts
     - slack of the top
   * - R16
     - The interface left free when the writer flushes a short burst and
       how many wait states an AHB access takes after reset, so a writer
       that flushed early, a slave that skipped the reset wait, and a
       wrong free-space sum at a read pointer of 1024 bytes all passed
       the top's bench.
     - medium
     - The interface manual states the burst rule and the wait states of
       every access exactly, and the reference model gives both.
     - ``top:reset_clk``, ``top:full``, ``top:axi`` (every cycle)
     - mutants
   * - R17
     - FILL is set at a level of 1,024 bytes. Software then writes
       FILL_LEVEL with 0, or writes BUF_SIZE, and FILL and ``irq`` stay 1,
       where the text said that a level of 0 turns the interrupt off.
     - medium
     - The manual says that a level of 0 stops hardware from setting FILL
       and that a set FILL stays until it is cleared, so software clears it
       after writing a level of 0 or BUF_SIZE.
     - ``top:fill`` (FILL kept after a level of 0 and after BUF_SIZE 0)
     - bench, mutants
   * - R18
     - With BUF_SIZE 0, a write of 0x20 to RD_PTR makes the unread amount
       0xFFFFFFE0, so FILL is set and ``irq`` rises with no buffer and
       nothing to read.
     - medium
     - FILL is set only while BUF_SIZE is not 0. The manual says that
       RD_PTR must stay below BUF_SIZE for the amount to count unread
       bytes.
     - ``top:fill`` (BUF_SIZE 0 with RD_PTR written)
     - bench, mutants
   * - R19
     - A byte write to RD_PTR receives the ERROR response in the cycle in
       which WR_PTR advances. The text could be read to drop the next
       comparison for it, as for a write that lands.
     - medium
     - Only a 32-bit write to RD_PTR or BUF_SIZE with an OKAY response
       drops the comparison.
     - ``top:fill_meet`` (ERROR write at the advance)
     - bench
   * - R20
     - ``rst_n`` is asserted with two bursts outstanding while the memory
       side runs on. A response after the reset moves WR_PTR with BUF_SIZE
       0, FILL can rise at the first level written, and five bursts can be
       outstanding afterwards.
     - medium
     - The writer is frozen, so the manual requires ``rst_n`` to be
       asserted together with the reset of the AXI interconnect, or while
       no burst is outstanding. No RTL change.
     - none; the bench's AXI model drops its bursts at each ``rst_n``, as a
       reset interconnect does, so a late response is not driven
     - not checked
   * - R21
     - The fill timing table gave edges for a BUF_SIZE write that can never
       set FILL, the ``irq`` column assumed no other enabled status bit,
       and the unused bits of IRQ_STATUS and IRQ_ENABLE were not stated.
     - low
     - The table and the register text are corrected, and the manual says
       how software tells release 1.1 from 1.0.1.
     - ``top:registers`` (bits 31:4 written and read back as 0)
     - bench

   * - R22
     - 22 full spare clusters in the tile (1% of its cells) add 35.9 um2
       to the 5,003.6 um2 of release 1.0.1 and put the tile at 68.10% of
       its core. Counting them in the outline adds two rows, a tile of
       10,445.9 um2 against the limit of 10,400 and a top of about
       108,575 um2 against 108,100.
     - high
     - The tile's hold repair may use the platform's delay cells, which
       give more delay than a buffer in less area, and the utilization is
       measured with the spares placed. With buffers alone the routed tile
       filled 68.3% with 12 clusters.
     - tile floorplan check (utilization and ``spare_count`` on the final
       layout)
     - floorplan check
   * - R23
     - A spare AOI21x1 25 um away costs about 95 ps at SS. In the tile
       21% of the data pins and 363 of the 444 registers outside the
       slices have less than 100 ps, among them ``trig_skip_q`` at
       +17.9 ps with its nearest cluster 11 um away.
     - high
     - The plan states the cost and that a spare serves paths with about
       100 ps of slack. Changes on tighter paths need an all-layer
       release.
     - none; a limit of use, worked by hand
     - not checked
   * - R24
     - A fix to a counter or slice repeats in 96 instances per tile, and
       the tile has 14 to 28 spares of each kind.
     - medium
     - The plan limits tile spares to logic that exists once or a few
       times.
     - none; a limit of use
     - not checked
   * - R25
     - Farthest-first extra clusters for the AHB slave land in the south
       lane strip, and only 3 spare flip-flops lie within 25 um of the read
       data register, where a 32-bit read stage needs 32.
     - medium
     - The extra clusters are chosen among the slave's and the writer's
       registers within reach of their mean position. The plan states that
       a change can add only the few registers that spare flip-flops within
       reach allow.
     - DEF of run ``release-12``: clusters 50 and 51 lie 21.3 and 7.5 um
       from the middle of the slave's registers, 52 and 53 3.2 and 11.9 um
       from the writer's
     - not checked
   * - R26
     - A spare flip-flop that a change uses is an unscanned register, and
       the chain checks, which start from ``scan_in``, never see it.
     - medium
     - The spares stay off the chains, so that no chain changes in metal,
       and a change's record lists the spare flip-flops that it uses as
       unscanned.
     - tile and top floorplan checks (``spare_scan``)
     - floorplan check
   * - R27
     - The revision's tie cells were protected only in synthesis. The
       layout's tie repair replaced each used tie cell by new cells named
       after its loads and deleted the originals and their nets. The plan
       gave no distance for "beside".
     - medium
     - The top's floorplan marks the 16 cells and 8 nets ``dont_touch``
       ahead of the dead-logic sweep and the tie repair, and fails unless it
       finds all 16. Each pair is placed beside its one reading gate and
       checked within 10 um.
     - top floorplan check (``revision_ties``, ``revision_value``,
       ``revision_placement``)
     - floorplan check
   * - R28
     - 594 registers of the top lie outside the west column, the
       configuration stages spread over up to 270 um of strip. Covering them
       takes about 48 clusters, 2.8% of the top's cells with full clusters.
     - low
     - Points with fewer than 48 registers within reach get reach clusters
       of 6 cells, and the plan gives the top's count from coverage.
     - top floorplan check (``spare_count``, ``spare_reach``)
     - floorplan check
   * - R29
     - The reach was stated without a metric, and no check measured the
       distance from a register to a spare once legalized.
     - low
     - The reach is centre to centre. The floorplan checks fail on a
       register more than 25 um from a spare as placed.
     - tile and top floorplan checks (``spare_reach``)
     - floorplan check

   * - R30
     - An error on the first burst of a snapshot, with the FIFO empty at the
       take, does not make the snapshot wait. At most 88 records are still
       to come, fewer than the FIFO holds, so the ring keeps its credits,
       the snapshot completes and the next trigger is a take. The manual
       said that the snapshot waits in flight.
     - medium
     - The manual says that the snapshot waits only when the FIFO fills
       before its last record, which needs more than 128 records that no
       decided burst holds.
     - ``top:writer``, drain case, with records held back before the take
     - bench
   * - R31
     - A BUF_SIZE write marks the outstanding bursts stale. An error
       response to one of them clears WRITER_EN and counts, but leaves
       WR_PTR at 0, where the manual said that it advances past the burst.
     - low
     - The manual names the exception. The RTL stays as it is.
     - the top's run ``reset_both+writer``, case ``writer_stale``, from
       release 1.3
     - passes in run ``bench-13``: the RTL matches the manual
   * - R32
     - The new rule pointed to Resets for the ban on ``rst_n`` with bursts
       outstanding, which stood only in the fill-level table, and that table
       also allowed ``rst_n`` together with the interconnect's reset. From
       release 1.2.1 a late error response clears a WRITER_EN that software
       has just set.
     - low
     - The rule stands once, in Resets, and the other two places refer to
       it.
     - ``top:writer``, reset case, with nothing outstanding; ``rst_n`` with
       bursts outstanding is not driven (R20)
     - bench
   * - R33
     - Software that reads CTRL in cycle b+1 or b+2 and writes it back in
       b+3 or b+4 to change TIMER_EN sets WRITER_EN again, and the next
       burst goes to the failed memory.
     - low
     - The manual tells software to hold WRITER_EN at 0 in such a write
       while AXI_ERR is set, or to read CTRL again after it.
     - ``top:writer``, meeting case, CTRL writes in b+1, b+2 and b+3
     - bench
   * - R34
     - The patch held no testbench or model change. The model kept revision
       0x02, and the bench tracked CTRL only as written, so every run that
       reads ID or meets an error failed on the patched RTL.
     - medium
     - ``eco/writer_stop_tb.patch`` brings the model's revision and writer
       stop, checks ``awvalid`` against the model in every cycle and adds
       the writer run.
     - every ``top`` run on the patched sources
     - bench
   * - P1
     - The gate-sufficiency proof cannot hold for the shadows or for the wrap
       flag. The shadow register is ``load ? count : shadow_in`` with no hold
       term, so at the edge of count beat 1 group 1's closed gate holds counter
       12 where the ungated register would take counter 14. The wrap flag falls
       in the cycle after a wrap without a carry, and would hold behind a gate
       enabled by the carry.
     - high
     - Only gates that replace a hold get the proof (SRAM clocks, upper
       accumulator bits). The drain by group is shown by a formal comparison of
       the tile's ring port with release 1.3. The wrap flag stays on the group's
       accumulator gate.
     - formal proofs of the upper gate and both SRAM gates, each seen to fail on
       an enable without its load or port term; formal comparison of the ring
       port; the bench
     - proofs pass and each fails on its wrong enables, the comparison passes
       (``make formal``); bench passes (release-14)
   * - P2
     - The drain by group cannot form a beat that spans two groups. At N = 88 a
       group holds 11 counters, so count beat 6 carries counter 10 of group 0
       and counter 11 of group 1. N = 56 and 72 fail the same way.
     - medium
     - N is a multiple of 16, held by an elaboration check in ``pmu_tile``.
     - ``make counters-check``: 56, 72 and 88 refused with the check's message,
       48, 64, 80 and 96 elaborate
     - passes: 56, 72 and 88 refused (``make counters-check``)
   * - P3
     - Gating the top's wide registers cannot save 2 to 4 mW. They take about
       1.48 uW each, so the 773 named registers save at most about 1.8 mW with
       their clock tree if never clocked. The AXI write data register follows
       the FIFO head in every idle cycle, so a gate on it would change
       ``axi_wdata`` at the port.
     - low
     - The top's wide registers keep their load enables without a gate in
       release 1.4. The AXI write data register is never gated.
     - the bench's AXI checks; the power breakdown of the top by kind
     - the AXI checks pass in every run; the top's own cells take 9.704 mW
       (Power of release 1.4)
   * - P4
     - The area added is not paid for by the area removed. The upper gates (26.6
       um2), their enables (8.4 um2) and the 64-bit select (36.4 um2) add about
       72 um2, and the chain stages that shift in zeros remove about 20 um2,
       which takes the tile from 67.8% to about 68.5% of its core.
     - low
     - The specification states the net area and the utilization against the
       target, and area is recovered on paths with slack.
     - ``check_tile_floorplan`` at placement and at sign-off
     - missed: 68.8% in release 1.3's outline (release-14)
   * - P5
     - The power breakdown stops on the new gates, since it knows only the group
       gates and fails on a gate that matches no group.
     - low
     - The breakdown's groups gain the upper gates, the accumulators' upper bits
       and the SRAM clock gates before the first measurement.
     - ``scripts/selftest_power.sh`` with a case for each new group
     - passes, 13 cases (``scripts/selftest_power.sh``)
   * - P6
     - The area table leaves out the shift terms, the select registers' next-
       state logic, the select-line buffers and the repeaters of the chain
       heads, which take the tile to about 68.55%, over the band, with the
       outline at its limit.
     - medium
     - The table counts them. Area is recovered on paths with slack, and if the
       band is still missed the counters of a pair share one upper gate (about
       17.5 um2 less).
     - ``check_tile_floorplan`` at placement and at sign-off
     - missed: 68.8%; the shared carry chain and sizing on paths with slack took
       about 120 um2 off, the pair gates were not tried
   * - P7
     - At N = 16 each group has one chain stage, so the comparison of the ring
       port never exercises the stage counter or the order inside a group, and
       with lanes and configuration held the counts after reset are all 0, so a
       select with two inputs swapped passes.
     - medium
     - The comparison runs at an N with more than one stage a group, with the
       lanes, the configuration port, triggers, credits and ring input free, and
       is seen to fail on faulty selects.
     - formal comparison of the ring port and its faulty variants; the tile
       bench's ``drain`` run, whole drains at N = 96 against the model with
       credit stalls before every count beat
     - open: the comparison runs at N = 16 only, since at N = 32 it did not end
       within 78 minutes (step 56 of 77); the ``drain`` run stalls every stage
       of every group at least twice and every group boundary three times,
       passes, and fails on a stage counter or group register that advances
       during a stall (release 1.4.1)
   * - P8
     - The combined estimates do not follow from the table (15.879 - 3.9 - 3.7 =
       8.3 mW a tile, 95 mW for the block, not 8.7 and 97), and the SRAM power
       given for the IR run is out of date.
     - low
     - The specification gives 8.3 and 95 mW, about 4.7 mW for each SRAM in the
       IR run, and marks the SRAM saving as resting on the typical-only view.
     - the sign-off power of both levels; the IR report
     - tile 8.386 mW, block 95.833 mW (release-14)
   * - P9
     - The rule that N is a multiple of 16 drops N = 56, 72 and 88, which the
       requirements' range of 48 to 112 allows.
     - low
     - The specification records the coarser step and its reason. N stays 96.
     - ``make counters-check``
     - passes (``make counters-check``)

No fault was found in the drain of 392 beats at N = 96, the 104 records
of a snapshot in the 128-record FIFO, the AXI writer's load of about a
fifth, the pin counts against the tile and top edges, the counter loop,
the trigger hop to the farthest tile, the IR split and the skew budget,
whose estimate of 100 to 115 ps leaves little margin. In the review of
release 1.2 no fault was found in the coverage of the tile's registers, the
LVT gates and BUFx4 repeaters, the spare flip-flop's clock cost, the tie
constants in the timing setup and the revision's range of 0x00 to 0xFF. In
the review of release 1.2.1 the cycle numbers of the manual (edge b+3, the
last decision in cycle b+3 and ``awvalid`` by edge b+4), a CTRL write in
cycles b+1 to b+3, errors on up to four outstanding bursts, beats sent ahead
of their address, WR_PTR while stopped, the restart, the hold-off after a
CTRL write, each reset and the revision came out as the manual states.

In the review of release 1.4 no fault was found in a load in the same
cycle as a carry, the wrap flag after a wrap, a disabled group's upper
gate, credit stalls at group boundaries, a take on the edge after the last
beat, reset from a random start, scan shift and the return to functional
mode, the 112 gates of a tile, the SRAM saving of about 25.9 mW and the
enable paths against the period. The skew of the gated counters and the
later clock at the SRAM pins could not be judged from the documents and
are measured on the layouts.
