Release 1.3
===========

Release 1.3 is the next all-layer base of the top. The writer stop that
release 1.2.1 made in metal is in the RTL of ``pmu_ahb_slave``, ID reads
revision 0x04 from the tie cells, and the top was laid out again from the
merged RTL with its spares placed afresh. The tile's RTL did not change,
and its layout is that of release 1.2, byte for byte. The runs below
decided the top's layout. Each ran in the project's build folder unless it
is named as a clean checkout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Outcome
   * - top-13a
     - a68c945
     - top from the merged RTL to its routed ECO, sign-off slack
     - setup +12.8 ps at SS, hold -9.1 ps at FF on five registers of
       ``ahb_hwdata[0]`` (``software_trigger_q``, ``ctrl_q[0]``,
       ``interval_q[0]``, ``irq_enable_q[0]``, ``base_hi_q[0]``). The
       ECO's hold repair left them (RSZ-0064) in all three rounds.
   * - top-13b
     - d662595
     - ECO with up to four buffers ahead of the data pin of a register
       whose setup keeps 40 ps
     - sign-off setup +10.0 ps, hold +5.1 ps, but 19 pins over the 250 ps
       slew limit at SS (349.1 ps at worst) and flat hold -4.1 ps on
       ``ahb_hwdata[3]`` into ``irq_status_q[3]``, whose setup had 31 ps
   * - top-13c
     - d662595, the setup bound set to 20 ps and left uncommitted
     - the same ECO
     - the third round buffered AXI write data registers with 5 to 8 ps of
       hold, down to 1.0 ps of setup; stopped at the ECO's report
   * - top-13d
     - d662595, with RVT swaps along the hold path, uncommitted
     - ECO that slows the hold path's LVT cells to RVT before buffering
     - a swap cost 20 ps of setup for 3 ps of hold; sign-off hold +2.3 ps
       but flat hold -6.9 ps on ``irq_status_q[0]``
   * - top-13e
     - b4b9378
     - ECO that speeds the slowest cell of the setup path where no buffer
       can be paid, then buffers
     - sign-off setup +12.8 ps, hold +5.8 ps, slew within the limit; flat
       setup +13.6 ps and hold +3.2 ps in both modes; counter skew 30.4
       and 39.3 ps

Hold at the AHB data registers
------------------------------

The port budgets count from the mean clock arrival at the port registers.
At FF the AHB data registers of the slave are clocked about 40 ps after
the reference register's early arrival, because the late and early
derates of 5% apply to the whole 280 ps of insertion. A path from
``ahb_hwdata`` then needs about 55 ps of delay at FF. In top-13a five
registers of bit 0 had 46 to 50 ps, and the ECO's hold repair added
buffers elsewhere but not on them, since it keeps every path's setup
margin:

.. code-block:: text

   fail hold/func/FF: -0.009139 ns (at least 0), ahb_hwdata[0] to
        u_ahb_slave.software_trigger_q$_DFF_P_/D; 5 of 10528 endpoints miss

Four of the five had 69 to 86 ps of setup at SS and took one or two
``BUFx2`` ahead of the data pin in top-13b. The W1C bits of IRQ_STATUS are
different: their write path from ``ahb_hwdata`` is also their setup path,
with 28 to 31 ps at SS, and a buffer costs about 27 ps of setup for 12 ps
of hold. Slowing the path's LVT cells to RVT (top-13d) cost 20 ps of setup
for 3 ps of hold. The slow arc was the falling output of an ``OA332x1``
at RVT, 80 ps at SS, while the hold path rises through it. Trying that cell
in single-corner sessions gave:

.. list-table:: ``u_ahb_slave.irq_status_q[0]``, flow timing on the top-13d layout
   :header-rows: 1

   * - Cell ahead of the register
     - Setup at SS
     - Hold at FF
   * - ``OA332x1_ASAP7_75t_R``
     - 17.1 ps
     - 2.2 ps
   * - ``OA332x1_ASAP7_75t_L``
     - 36.5 ps
     - -0.3 ps
   * - ``OA332x1_ASAP7_75t_SL``
     - 46.8 ps
     - -1.1 ps
   * - the same and a ``BUFx2_ASAP7_75t_R`` at the data pin
     - 19.3 ps
     - 9.9 ps

So the ECO of top-13e gives a failing register a buffer while its setup
keeps 37 ps, and otherwise moves the slowest cell of its setup path one
threshold voltage faster (RVT to LVT, LVT to SLVT) until a buffer can be
paid, aiming at the 8 ps hold margin of the flow, since flat timing reads
these paths up to 5 ps worse than the flow's session:

.. code-block:: text

   eco: u_ahb_slave.irq_status_q[0]$_DFF_P_/D hold 11.7 ps, setup 16.2 ps after 2 buffers and 4 faster cells
   eco: u_ahb_slave.irq_status_q[3]$_DFF_P_/D hold 8.8 ps, setup 19.9 ps after 1 buffers and 2 faster cells
   eco after round 1: setup 4.3 ps (0.0 total), hold 8.5 ps, slew 0, capacitance 0, fanout 0

The slew misses of top-13b (19 pins up to 349.1 ps at SS) did not return.
Against release 1.2.1 the top keeps less hold:

.. list-table:: Top of release 1.3 against release 1.2.1
   :header-rows: 1

   * - Figure
     - 1.2.1 (run release-121)
     - 1.3 (run top-13e)
   * - setup at SS, sign-off
     - +11.2 ps
     - +12.8 ps
   * - hold at FF, sign-off
     - +8.4 ps
     - +5.8 ps
   * - flat setup, func SS
     - +20.4 ps
     - +13.6 ps
   * - flat hold, FF
     - +4.7 ps
     - +3.2 ps
   * - flat shift setup at SS
     - +261.0 ps
     - +299.3 ps
   * - SLVT share
     - 9.86%
     - 11.25%
   * - placed cells
     - 24,985
     - 26,783
   * - spare clusters, full and reach
     - 20 and 34 (484 cells)
     - 22 and 35 (518 cells)
   * - farthest register from a spare
     - 20.8 um
     - 20.5 um
