Testbench of release 1.4.1
==========================

Release 1.4.1 adds testbench cases for the logic of release 1.4: bits 8
to 31 of each accumulator behind their own clock gate, the drain by group,
and the two clock gates of each record SRAM (Specification, Clock gates,
Drain and Power). The RTL, model, constraints, flow and floorplan are those
of release 1.4. Every run and check of release 1.3's testbench stays:
``git diff 0d478b4 -- tb/ designs/`` shows added lines only, apart from
two plusargs entries, one rewritten with a trailing comma and one
(``+test=reset_tref``) that now chains the new FIFO case after the old
one.

Tile runs
---------

The tile testbench has two new runs. Every snapshot in them is compared
beat by beat with the reference model, and each run fails unless its hit
counts are met, so that a case that silently stops happening fails.

.. list-table:: Runs of the tile testbench, Verilator times of run bench-141-tile
   :header-rows: 1

   * - Run
     - Cases
     - Cycles
     - Time
   * - ``+test=count``
     - unchanged
     - 1,025
     - 0.019 s
   * - ``+test=peak``
     - unchanged, the activity for power
     - 561
     - 0.010 s
   * - ``+test=skip``
     - unchanged
     - 814
     - 0.015 s
   * - ``+test=config``
     - unchanged
     - 1,300
     - 0.019 s
   * - ``+test=ring``
     - unchanged
     - 1,396
     - 0.025 s
   * - ``+test=reset``
     - unchanged
     - 634
     - 0.012 s
   * - ``+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+5``
     - unchanged
     - 630
     - 0.011 s
   * - ``+test=upper``
     - new: carries of the low byte at an increment of 3, at a load and at a reset
     - 3,318
     - 0.076 s
   * - ``+test=drain``
     - new: whole drains with credit stalls at every chain stage and group boundary
     - 1,093
     - 0.021 s

``+test=upper`` counts 3 a cycle on counters 0 to 7 of every group (1 and
2 on counters 8 to 11) and places takes at exact edges, so that the
snapshots end at 0xFC, 0xFF, 0x102, 0x1FB, 0x1FE, 0x201, 0x2FA, 0x2FD,
0x300, 0x303 and 0x708. Each of the low bytes 0xFD, 0xFE and 0xFF carries
within an interval, and the takes that end at 0xFF, 0x1FE and 0x2FD meet
a carry on the load edge. Three resets each meet a carry on the edge where
the reset reaches the accumulators, and each is followed by counting from
0 across a carry. The run requires every one of these cases.

``+test=drain`` returns ring credits to a plan. The tile then holds no
spare credit, so each credit pays for one known beat, and a credit held
back stalls the packet before that beat. Four drains stall every fourth
beat for 1 to 5 cycles, one puts 9-cycle stalls on the last stage of every
group and the first beat of the next, and one stalls before every beat.
Every count beat, and so every stage of all eight groups, is stalled at
least twice, and every group boundary at least three times. This covers
the stage counter of groups with six stages, which the formal comparison
at N = 16 does not (review row P7).

Top runs
--------

The top's twelve runs were all in use, so the new case ``fifo`` is
chained after ``reset_tref``, as ``reset_both+writer`` chains its cases.
The twelve runs take 12.8 s together against the 40 s allowed, at 6,200 to
7,100 cycles a second.

.. list-table:: Runs of the top testbench, Verilator times of run bench-141-top
   :header-rows: 1

   * - Run
     - Cases
     - Cycles
     - Time
   * - ``+test=workload``
     - unchanged, the activity for power
     - 3,160
     - 0.44 s
   * - ``+test=reset_clk``
     - unchanged
     - 3,072
     - 0.44 s
   * - ``+test=reset_tref+fifo``
     - ``reset_tref`` unchanged (2,900 cycles), then the new ``fifo`` case (3,796 cycles)
     - 6,736
     - 1.12 s
   * - ``+test=reset_both``
     - unchanged
     - 3,323
     - 0.62 s
   * - ``+test=skip``
     - unchanged
     - 8,778
     - 1.40 s
   * - ``+test=axi``
     - unchanged
     - 2,799
     - 0.57 s
   * - ``+test=full``
     - unchanged
     - 5,219
     - 1.02 s
   * - ``+test=config``
     - unchanged
     - 8,843
     - 1.11 s
   * - ``+test=registers``
     - unchanged
     - 4,396
     - 0.45 s
   * - ``+test=fill``
     - unchanged
     - 4,298
     - 0.59 s
   * - ``+test=fill_meet``
     - unchanged
     - 1,583
     - 0.21 s
   * - ``+test=reset_both+writer +seed=3 ...``
     - unchanged
     - 29,182
     - 4.88 s

The ports show neither a push into the record FIFO nor a fetch from it, so
``fifo`` places every push from its take's trigger. The delay from the
trigger to the first push is measured twice from the first burst after a
take, with RD_PTR holding that burst to one record and then to three,
since the writer's address rises five edges after its last record was
pushed. The two measurements must agree (7 cycles). With nothing stalling
the ring, record j of a snapshot then enters the FIFO at the trigger plus
7 + 49 (j / 13) + 4 (j mod 13) cycles. A W beat stands for a fetch.

.. list-table:: Cases that the ``fifo`` case requires, with their counts in run bench-141-top
   :header-rows: 1

   * - Case
     - Hits
   * - a push and a W beat in one cycle
     - 162
   * - the same with 2 records waiting, the fewest that the writer's decision rule allows
     - 1
   * - the same with 125 records waiting, after the writer was stopped for a snapshot
     - 1
   * - a push in the first cycle after ``tref_rst_n`` is released
     - 2
   * - a push and a W beat in that cycle
     - 1
   * - the first record after ``rst_n``, at the earliest take that the bench drives
     - 1
   * - the same with ``tref_rst_n`` released just before that first push
     - 1

``rst_n`` empties the FIFO, the packer, the receiver and the ring and
clears CTRL, so after it no record exists before a new take and no take
before TRIG_EN is written (Specification, Resets). With the first address
phase in cycle r, TRIG_EN holds from edge r+2, which allows a trigger in
cycle r+2 and a first push in r+9. The bench keeps its rule of no trigger
within 4 cycles of a CTRL write, so it triggers in r+6. It checks that it
does, and that the first burst's address rises at edge r+18, five edges
after the first push in r+13. No fetch can meet the first push after
``rst_n``, because the FIFO is empty then.

Gate level
----------

Run ``gatesim-141`` ran the sign-off's gate-level check on the layouts of
run ``layout-141``, which runs every bench run on the synthesized and the
final netlist from three random starts and from all ones: the tile's nine
runs passed on 51cf2aa, with the power unchanged at 8.386 mW, and the
top's twelve on d92535c (24 of 24 items, 1,517 s).

Seen to fail
------------

Each new check was run once on an RTL copy with one fault, outside the
repository. The first failing line of each:

.. list-table:: Tile, first failing line in ``upper`` and in ``drain``
   :header-rows: 1

   * - Fault
     - ``+test=upper``
     - ``+test=drain``
   * - upper gate enable without the carry, ``.enable(load_q | rst)``
     - cycle 292, beat 1 is 0000000200000002, 0000010200000102 expected
     - cycle 467, beat 3 is 0000002d00000003, 0000002d00000103 expected
   * - upper gate opened only at a low byte of 0xFF
     - cycle 466, beat 6 is 0000005200000052, 0000015200000152 expected
     - cycle 503, beat 24 is 000000030000008f, 000001030000008f expected
   * - upper gate enable without the load, ``.enable(carry | rst)``
     - cycle 461, beat 1 is 000002fb000002fb, 000001fb000001fb expected
     - cycle 607, beat 3 is 0000003e000001cc, 0000003e000000cc expected
   * - stage counter's last stage one too late
     - cycle 43, beat 7 is 0000000000000000, 0000000300000003 expected
     - cycle 114, beat 7 is 0000000000000000, 0000003e00000020 expected
   * - every group's chain shifts on every beat
     - cycle 43, beat 7 is 0000000000000000, 0000000300000003 expected
     - cycle 114, beat 7 is 0000000000000000, 0000003e00000020 expected
   * - upper bits: a carry wins over a load
     - cycle 292, beat 1 is 0000020200000202, 0000010200000102 expected
     - passes
   * - group register advances during a stall at a group's last stage
     - passes
     - cycle 219, beat 12 is 0000007300000024, 000000290000007c expected
   * - stage counter advances during a stall
     - passes
     - cycle 207, beat 7 is 0000000000000000, 0000007a00000019 expected

The runs of release 1.3 also fail on the first five faults and on the
last two. Only the case of a load meeting a carry, among the new ones,
fails on the sixth, which ``config`` and ``count`` also catch. A copy of
the bench with one take interval changed from 85 to 87 cycles failed with
``carries from 0xff not all seen``, and one with a stall pattern dropped
with ``1 stalls before count beat 3 (group 0, stage 2)``, so the hit
counts do fail when a case stops happening.

.. list-table:: Top, first failing line of ``+test=reset_tref+fifo``
   :header-rows: 1

   * - Fault
     - First failing line
     - Other runs
   * - SRAM write gate enabled by a registered copy of the push
     - cycle 126, record 1 is not the header record of tile 7 (with ``fifo`` alone)
     - fail
   * - SRAM read gate enabled by reset only
     - the same line
     - fail
   * - FIFO write index not advanced when a push meets a fetch
     - cycle 188, snapshot 0 tile 6 record 4 is 000000050000000f...
     - fail
   * - write gate held shut for 16 cycles after ``rst_n``
     - cycle 5694, record 1 is not the header record of tile 7
     - all 11 pass
   * - read gate held shut for 16 cycles after ``rst_n``
     - the same line
     - all 11 pass
   * - packer starting 16 cycles late after ``rst_n``
     - cycle 5697, first burst after reset rose at edge 5696, take in cycle 5680, 5692 expected
     - all 11 pass
   * - packer stalling one cycle after each header beat
     - cycle 3937, record 2 entered the FIFO 16 cycles after its trigger, 15 expected
     - ``reset_tref`` alone passes

The hits for a near-full FIFO, for ``tref_rst_n`` and for a push with a
beat share the check that failed above with ``never reached: first
record after rst_n at the earliest``, but no RTL fault was found that
removes them alone.

Surviving mutants
-----------------

The sign-off's mutant check draws the same mutants as in release 1.4,
since the RTL is unchanged. None of the survivors of run ``release-14``
is caught by the new cases. The top's bench runs at about 7,100 cycles a
second, and its twelve runs leave about 27 s, or 190,000 cycles, of the
40 s allowed. The tile's runs at about 81,700 cycles a second in a long
run and leave almost all of their 20 s, or 1.6 million cycles.

.. list-table:: Survivors of the top's general draw
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 0, ``rtl/pmu_counter.sv:29``
     - the wrap flag's value on a load stuck at 0
     - The value is already 0, so the design is unchanged. ``make formal``
       proves the mutated ``pmu_counter`` equal to the module as written
       (``mutant_wrap_load_equal``).
   * - 19, ``rtl/pmu_counter.sv:26``
     - the wrap flag's value in reset stuck at 0
     - The same, in the reset branch (``mutant_wrap_reset_equal``).
   * - 16, ``rtl/pmu_record_ram.sv:20``
     - ``~rst_n`` inverted in the write gate's enable
     - The enable becomes ``write_enable | rst_n``, open at every edge out
       of reset and in reset only on a push. The extra edges come with
       ``wen_in`` at 0 and write nothing, and the SRAM has no reset state,
       so only the gate's enable changes. ``make formal`` proves the
       mutated ``pmu_record_ram`` equal to the module as written with the
       SRAM model inside (``mutant_write_gate_reset_equal``), and an RTL
       copy with the mutant passed all twelve runs.
   * - 8, ``rtl/pmu_tile_trigger.sv:41``
     - tile 3's ``busy`` stuck at 0
     - Redundant at the top. The trigger unit sends a take only while no
       snapshot is in flight (``rtl/pmu_trigger.sv:57``), and the flag
       holds from the take's decision edge until the receiver takes the
       last beat of tile 0's packet (``rtl/pmu_trigger.sv:72``,
       ``rtl/pmu_ring_rx.sv:92``), long after tile 3's own last beat has
       left. ``rst_n`` clears both sides, and after it a take needs a CTRL
       write first, so it reaches a tile's trigger register at edge r+5 at
       the earliest, after the tiles leave reset at r+2. Only the tile's
       bench can deliver a take during a drain (``skip``).
   * - 22, ``rtl/pmu_counter.sv:21``
     - bit 15 of the upper sum, bit 23 of a count, stuck at 0
     - A count of 2^23 at 3 a cycle needs 2,796,203 cycles without a
       take, about 394 s.
   * - 4, ``rtl/pmu_tile_ring.sv:154``
     - bit 59 of the drain select, bit 27 of an odd counter, stuck at 0
     - 2^27 counts need 44,739,243 cycles, about 6,300 s.
   * - 12, ``rtl/pmu_ring_rx.sv:87``
     - bit 26 of the drain cycle counter stuck at 0
     - LAST_DRAIN shows it only after a drain of 2^26 = 67,108,864
       cycles, about 9,450 s.

Two mutants of the top's control draw survive, within its bar of 70%
(18 of 20). ``rtl/pmu_group.sv:52``, ``rst_q`` inverted in the
accumulator gate's enable, leaves the gate open out of reset, where a
disabled group adds 0, and open in reset through ``load_q``, which
reset sets from the second reset edge, so it shows only after a wrap at
2^32 counts. ``rtl/pmu_tile_ring.sv:190``, ``out_own_q`` of tile 1 stuck
at 1, would end the tile's drain on a forwarded packet's last beat, but a
tile sends its own packet first and a take reaches it only with no
snapshot in flight, so no forwarded packet ends during its drain.

The tile's survivors are those of release 1.4:

.. list-table:: Survivors of the tile's draws
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 3, ``rtl/pmu_counter.sv:25``
     - the wrap flag stuck at 0
     - A wrap shows as header bit 40 or TILE_STATUS bit 24 and needs an
       interval of 2^32 counts, 1,431,655,766 cycles at 3 a cycle, about
       17,500 s. No port can preload an accumulator. The wrap is tested
       at 10 bits by ``tests/cases/pmu_counter_wrap_tb.sv``, which the
       sign-off does not run.
   * - 22, ``rtl/pmu_counter.sv:26``
     - reset stuck at 1 as the condition of the wrap flag's branch
     - The wrap flag is then always 0, with the same reason.
   * - 18, ``rtl/pmu_tile_slice.sv:49``, and 96 of the control draw
     - the upper gate's enable stuck at 1, and reset stuck at 1 inside it
     - Only the gate's enable changes. When the gate would be closed, the
       next value of the upper bits equals their present one, which the
       ``upper_gate`` proof of ``make formal`` shows, so the always-open
       gate loads the value that they hold.

Proofs of the mutant check at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check replaces a mutant that its proof shows to change no output. At
the tile each proof ends within its 20 s CPU limit. At the top, in run
``release-14``, every one of the 51 proof logs is empty: each proof reads
the flattened top, about 315,000 cells in the check's own netlist, and was
stopped at its 20 s CPU limit before it printed anything. The check's
spread step, with a 54 s limit, ended with its miter asserted for mutants
0, 16 and 19 and ran out of time on 4, 8, 12 and 22.

Run ``mutants-p10`` measured whether a larger patience lets the proofs
decide: ``signoff run signoff/pmu_top.toml -j 5 --only mutants`` with
``patience = 10`` in place of 3, on a clean checkout of ef9a464 with its
own ``--out``. It took 1,693 s and gave the same result, 23 of 30 and 18
of 20 with one proved equivalent. Every proof again ran under a CPU limit
of 20 s and the spread step under 54 s, and the proof logs were empty
again, so patience does not reach these limits. Patience stays at 3.

The general draw therefore misses its bar only through three survivors
that change nothing and whose proofs the check could not finish at the
top's size. ``signoff/pending`` lists the row with a reason that starts
with ``tool:``, and ``make formal`` stands in with the three equivalence
proofs above, each shown failing on a change of the same value that does
alter an output (the wrap flag set to 1 on a load or in reset, and the
write gate opened by the read enable).

Not checked
-----------

* The bench does not trigger at the earliest cycle after ``rst_n`` that
  the specification allows (r+2, first push r+9), but four cycles later,
  because it keeps its rule against a trigger within 4 cycles of a CTRL
  write.
* A push and a fetch in one cycle are seen at the ports as a push and a W
  beat. The SRAM read that precedes the beat is not visible.
* The case of a reset meeting a carry cannot fail on any fault of the
  upper gate: reset lasts at least 8 cycles and sets each counter's load
  register as well, so the later reset edges overwrite whatever the first
  one took. A copy with the upper bits' reset changed to ``rst && !carry``
  passed all nine tile runs. The case still runs against the model.
* A take decided just after ``tref_rst_n`` is asserted carries a valid old
  timestamp, which the bench files under the new reset, so the existing
  check against a timestamp below the previous one can fail falsely. The
  ``fifo`` case asserts ``tref_rst_n`` two cycles after the decision to
  stay clear of it, and ``reset_tref`` may meet it on another seed.
* After a failed header match the top's bench stops with a null handle in
  ``measure_load``. The run still fails, but the message is not the first
  one that it prints.
* The tile's peak run never carries out of a low byte, since its
  snapshots come about every 66 cycles, so the upper gates' power there
  rests on loads and resets only.
