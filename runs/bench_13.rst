Testbench of release 1.3
========================

Release 1.3 takes the writer stop of release 1.2.1 into the RTL (revision
0x04), and its testbench is held unchanged through the next release. It
holds every case of release 1.2's twelve runs and of release 1.2.1's
``writer`` run in the twelve runs that sign-off allows, brings back the
power-up of both resets from random register contents, and adds two cases:
an error response to a burst that a BUF_SIZE write made stale (review row
R31), and the upper half of the fill-level compare with unread amounts
inside the buffer. The RTL did not change.

Runs
----

A run may now chain tests: ``+test=reset_both+writer`` runs the test
``reset_both`` and then each case of ``writer``, each later one after both
resets as at power-up, with the run's settings and stimulus stream started
again, so that a case sees what it would see in a run of its own. The
plusarg ``+reset_cycles=N`` holds ``rst_n`` low for N cycles at power-up
(11 when it is not given).

.. list-table:: Runs of release 1.3, Verilator times of run bench-13
   :header-rows: 1

   * - Run
     - Cases
     - Cycles
     - Time
   * - ``+test=workload``
     - sustained workload, the activity for power, unchanged
     - 3,160
     - 0.261 s
   * - ``+test=reset_clk``
     - unchanged
     - 3,072
     - 0.268 s
   * - ``+test=reset_tref``
     - unchanged
     - 2,912
     - 0.287 s
   * - ``+test=reset_both``
     - unchanged
     - 3,323
     - 0.182 s
   * - ``+test=skip``
     - unchanged
     - 8,778
     - 0.565 s
   * - ``+test=axi``
     - unchanged
     - 2,799
     - 0.144 s
   * - ``+test=full``
     - unchanged
     - 5,219
     - 0.267 s
   * - ``+test=config``
     - unchanged
     - 8,843
     - 0.435 s
   * - ``+test=registers``
     - unchanged
     - 4,396
     - 0.175 s
   * - ``+test=fill``
     - release 1.2's cases, then the upper half of the compare
     - 4,298
     - 0.221 s
   * - ``+test=fill_meet``
     - unchanged
     - 1,583
     - 0.083 s
   * - ``+test=reset_both+writer +seed=3 +reset_cycles=8
       +verilator+rand+reset+2 +verilator+seed+11``
     - ``reset_both`` from random register contents, then
       ``writer_errors``, ``writer_meet``, ``writer_drain``,
       ``writer_restart``, ``writer_resets`` and ``writer_stale``
     - 29,182
     - 1.490 s

Run in the simulator beside release 1.2.1's bench, runs 1 to 9 and 11 end
with the same cycle, record, read and burst counts, so the workload drives
what it drove before. Each writer case of run 12 ends with the counts that
it had in release 1.2.1's ``writer`` run.

.. list-table:: Cases of release 1.2 and 1.2.1 and their run in release 1.3
   :header-rows: 1

   * - Case
     - Release 1.2 or 1.2.1
     - Release 1.3
   * - workload, reset_clk, reset_tref, reset_both, skip, axi, full,
       config, registers, fill, fill_meet
     - one run each (``+test=NAME``)
     - the same run, unchanged; ``fill`` is extended at its end
   * - reset_both from random register contents
     - 1.2: ``+test=reset_both +seed=3 +verilator+rand+reset+2
       +verilator+seed+11``; 1.2.1: not run
     - first case of run 12, with ``rst_n`` at its minimum of 8 cycles at
       power-up (11 before) and ``tref_rst_n`` over 4 ``tref_clk`` edges
       as before
   * - writer_errors, writer_meet, writer_drain, writer_restart,
       writer_resets
     - 1.2.1: cases 1 to 5 of ``+test=writer +seed=3
       +verilator+rand+reset+2 +verilator+seed+11``
     - cases 2 to 6 of run 12, same seed
   * - writer_stale (review row R31)
     - none
     - case 7 of run 12
   * - upper half of the fill-level compare
     - none
     - end of run ``fill``

Stale bursts and write errors
-----------------------------

The case ``writer_stale`` holds the responses of two bursts, writes
BUF_SIZE, lets the writer decide two more bursts from offset 0, and answers
the first or the second stale burst with SLVERR, four times. Reads of
WR_PTR, CTRL, IRQ_STATUS and AXI_ERR_COUNT follow the error every other
cycle from b+1 to b+10, in an order that turns with each case, and
FILL_LEVEL is 32 with IRQ_ENABLE bit 3 set, so that ``irq`` shows a
wrongly added burst in every cycle. A fifth case writes BUF_SIZE with its
data phase in cycle b+2, so that the write and the stop meet at edge b+3.
Every value is compared with the reference model in the cycle that the
read samples, and the bench checks that each error went to a stale burst.

The RTL gives the outcome of Write errors and Registers exactly: WRITER_EN
is 0 from edge b+3, AXI_ERR is set and AXI_ERR_COUNT adds 1 at that edge,
WR_PTR stays 0 for both stale bursts and advances only with the two bursts
decided after the write, and FILL is set only by those. No difference from
the interface manual was found, so the case passes and is not a listed
miss.

Fill level above bit 17
-----------------------

The compare is split at bit 18, and the bench's buffers of at most 64 KiB
left the unread amount's upper half at 0. The end of run ``fill`` writes
BUF_SIZE 0xFFFFFE00 with the writer stopped for the write, and sets the
unread amount through RD_PTR, with both pointers inside the buffer. For
each of bits 18 to 31 alone, the amount 2^k is checked against the level
2^k - 32 (reached) and the amount 2^k - 32 against 2^k (not reached). Nine
more pairs, most of them with equal upper halves other than 0, have the
lower half of the amount above, equal to and below the level's, up to a
full buffer of 0xFFFFFDE0 bytes. Two snapshots are then written while
WR_PTR carries the amount across bit 18 (level 0x3FFE0) and bit 24 (level
0x1000020), and FILL must be set by WR_PTR. The bench's own buffer
arithmetic, and the reference model's burst limit, now use 64 bits,
because offsets above 1 GiB overflowed them.

Cases that fail on a change
---------------------------

Each new or moved case was run on a copy of the RTL with one change,
outside the project, in the simulator (run mutants-13), and on release
1.2.1's bench as a comparison. The change that needs a random start also
ran in Verilator with all twelve runs. The lines are each run's first
failing line. The writer cases ran one at a time with ``+seed=3``, and the
chained run gives the same first failure at its own cycle numbers.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - First failing line
     - Release 1.2.1's bench
   * - reset_both from random contents
     - ``pmu_tile_trigger``: the tile's overflow flag loses its reset
     - in Verilator, run 12: ``BENCH FAIL cycle 136: snapshot 0 tile 6
       record 0 is ...0000010000006006`` (bit 40 of the header, the
       overflow flag, set); in the simulator from a random two-state
       start, ``cycle 123`` on tile 7. The other eleven runs pass on it in
       Verilator.
     - not comparable (its random run was given up)
   * - writer_errors
     - release 1.2's ``pmu_ahb_slave``, revision 0x04
     - ``BENCH FAIL cycle 613: CTRL read 00000005, expected 00000001``
     - its ``writer`` run fails first at the same line
   * - writer_meet
     - the same
     - ``BENCH FAIL cycle 668: CTRL read 00000005, expected 00000001``
     - not run case by case
   * - writer_drain
     - the same
     - ``BENCH FAIL cycle 930: awvalid rose at edge 929, but no decision
       may be made in cycle 928 (CTRL 001 in cycle 927)``
     - not run case by case
   * - writer_restart
     - the same
     - ``BENCH FAIL cycle 776: CTRL read 00000005, expected 00000001``
     - not run case by case
   * - writer_resets
     - the same
     - ``BENCH FAIL cycle 2507: awvalid rose at edge 2506, but no decision
       may be made in cycle 2505 (CTRL 001 in cycle 2504)``
     - not run case by case
   * - writer_stale
     - the same
     - ``BENCH FAIL cycle 793: CTRL read 00000005, expected 00000001``
     - no such case
   * - writer_stale
     - ``pmu_axi_writer``: ``error_q`` also needs the burst not stale
     - ``BENCH FAIL cycle 26944: CTRL read 00000005, expected 00000001``
       (run 12)
     - passes
   * - writer_stale
     - ``pmu_axi_writer``: a stale burst's response is added to WR_PTR
     - ``BENCH FAIL cycle 26947: irq 1, expected 0, FILL 0, IRQ_ENABLE
       8`` (run 12)
     - fails in ``fill_meet``
   * - fill, upper half
     - ``pmu_ahb_slave``: ``upper_greater`` stuck at 0
     - ``BENCH FAIL cycle 2646: irq 0, expected 1, FILL 1, IRQ_ENABLE 8``
     - passes
   * - fill, upper half
     - ``pmu_ahb_slave``: unread bit 30 stuck at 0 in the upper half
     - ``BENCH FAIL cycle 3126: irq 0, expected 1, FILL 1, IRQ_ENABLE 8``
     - passes

Sign-off
--------

Run bench-13 was ``signoff run signoff/pmu_top.toml -j 4 --only
design,bench,coverage,mutants`` into a folder of its own, on commit
3963068 with ``tb/pmu_top_tb.sv``, ``model/pmu_ref_pkg.sv`` and
``designs/pmu_top.json`` changed and not yet committed. No commit after
release 1.2.1's a68c945 up to it touches the RTL, the bench, the model or
the top's sign-off configuration.

.. code-block:: text

   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        16 of 16 items passed, 2857 s
   PASS  coverage     3 of 3 items passed, 2862 s
   PASS  mutants      2 of 2 items passed, 3291 s
   SIGNOFF PARTIAL pmu_top (not signed off): 4 passed

The twelve runs took 4.37 s of simulation together against the 40 s
allowed (4.3 s in release 1.2.1). The long check times come from the
builds of the bench, on a machine that ran a layout sign-off beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - bench-13
   * - line coverage
     - 99.35%
     - 99.35% (611 of 615)
   * - branch coverage
     - 98.94%
     - 98.94% (280 of 283)
   * - general draw caught
     - 26 of 30
     - 26 of 30
   * - control draw caught
     - 18 of 20
     - 18 of 20

The workload gives ``drain_cycles`` 392, ``trigger_load_cycles`` 4 and
``skipped_snapshots`` 0 in run bench-13.

The survivors are those of release 1.2: the counter's wrap flag
(``pmu_counter.sv`` lines 13 and 16), bit 26 of the drain counter
(``pmu_ring_rx.sv:87``), the tile's busy path (``pmu_tile_trigger.sv:41``),
and in the control draw ``rst_q`` inverted in a group's accumulator clock
enable (``pmu_group.sv:53``) and ``out_own_q`` stuck at 1
(``pmu_tile_ring.sv:164``). None of the hand-made changes above is in the
draw.

Run tile-bench-13 was ``signoff run signoff/pmu_tile.toml -j 4 --only
design,bench`` with the same model and stimulus files, because the tile's
bench shares them:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        10 of 10 items passed, 20 s
   figures: bench_packet_cycles=49

Not checked
-----------

* The gate-level runs (``gatesim``) were not run, because the
  netlists of release 1.3 were being built. The power-up at the minimum
  reset length from random contents has therefore run only on the RTL, in
  Verilator from its seed 11 and in the simulator from one random start.
* ``rst_n`` with bursts outstanding and the memory side running is still
  not driven (review row R20).
* ``pmu_ahb_slave.sv`` lines 166 and 167 (an address phase at the edge at
  which ``rst_n`` is first sampled high), ``pmu_tile_trigger.sv`` lines 89
  and 90 (an accumulator wrap) and the wrap of the buffer-full pointer at
  ``pmu_axi_writer.sv:102`` stay uncovered in run bench-13.
