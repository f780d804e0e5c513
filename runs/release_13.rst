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
