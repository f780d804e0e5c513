Checks across the hierarchy
===========================

The own checks were run on the routed top (``build/pmu_top/final`` of
commit 8335758, 13:41) with the signed-off tile (commit 3c8eac3).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``make skew``
     - pass
     - 30.1 ps at SS and 24.1 ps at FF over 49,152 counter flops, target
       120 ps
   * - ``make scan-shift``
     - pass
     - tile: 8 chains, 7,636 flops; top: 16 chains, 64,676 flops, no bit
       wrong
   * - ``make flat-timing``
     - fail
     - func SS setup -29.3 ps, func FF hold -2.8 ps; shift SS +295.5 ps,
       shift FF hold -2.8 ps
   * - ``make fourstate``
     - fail on the top's layout netlist
     - RTL and synthesized netlists of both levels and the tile's layout
       pass; the top's ``scan_out`` is unknown in functional mode
   * - ``make equiv-tile``, ``equiv-top``, ``equiv-tile-layout``
     - pass
     -
   * - ``make equiv-top-layout``
     - pass
     - after the tiles' ``scan_in`` pins, which the layout wires to the
       chains, are held at 0 in a copy of the netlist; the first run
       failed on them
   * - ``make unit``
     - pass
     - counter wrap at 8 bits, both simulators

The flat setup miss is on ``ev_inc`` into the lane registers of the far
tiles (``ev_inc[1067]`` to ``u_tile4/u_group1.lanes_q[11]``), 9.6 ns of
TNS over the lanes. The flat run counts the lane budget from the mean
clock arrival over all the flat design's port registers, while the top's
sign-off counts it from the top's own registers and the tile's Liberty
view, where it passes. The flat hold miss is on the scan hop from
``g_cfg[2].u_cfg_stage.rdata_out[29]`` into ``u_tile2/rst_q``, whose
tile-side hold the tile's view does not show to the top.
