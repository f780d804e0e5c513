Top closed except for mutants
=============================

Run ``top-final`` rebuilt ``pmu_top`` on the signed-off tile (commit
082aece, 6 threads) after the changes below, and the sign-off command
judged its final layout in two runs, one without ``drc`` and one of
``drc`` alone. Every check passed except ``mutants``, which is open, and
``record``, which needs a whole run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route
     - top-final
   * - setup slack, func SS
     - +12.8 ps
     - +4.2 ps
   * - hold slack, FF
     - +8.3 ps
     - +9.6 ps
   * - IR drop, VDD and VSS
     - 2.39%, 2.53%
     - 1.47%, 1.49%
   * - router DRC, overflow
     - 0, 0
     - 0, 0
   * - equivalence (equiv, rtl)
     - 64 tile scan inputs differ
     - pass
   * - SLVT share
     - 25.4% at one step
     - 12.7%
   * - power at the peak workload
     - 181.5 mW
     - 181.8 mW

Changes
-------

* The hot spot of the IR drop was the SRAM stack, where each SRAM counts
  8.2 mW (its Liberty power and the 3 mW of the specification). The M7 and
  M5 straps went to half their pitch (2.7 um), and M6 straps were added
  over the SRAMs.
* The M6 strap pitch was chosen to keep every strap clear of the tile
  edges, which removed four DRC markers at the tile corners.
* The repairs had spent SLVT buffers on the thousands of nets into the
  tiles, so the top's layout steps no longer use them.
* The tiles' ``scan_in`` pins are held at 0 for the equivalence checks,
  because the layout wires them to the chains.
* Each of the 58 constant outputs has a tie cell of its own.

The worst setup path is ``ahb_haddr[5]`` to ``u_ahb_slave.addr_q[5]``
(+4.2 ps). The flow's own single-corner timing reads -0.6 ps on the lanes
into ``u_tile4``, where hold buffers fitted at FF cost setup at SS, so the
margin is thin. The SRAM timing, power and IR figures rest on the macro's
typical-only views and are estimates.

Sign-off output, run without ``drc``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           drop 1.47% on VDD, 1.49% on VSS (at most 1.8)
   PASS  equiv, rtl, structure, crossings, lvs, clocks, electrical, sdc
   OPEN  mutants      23 of 30 caught (at least 26)
   ERROR record       runs/signoff.csv has no row for pmu_top

and of ``drc`` alone: ``PASS drc 3 of 3 items passed`` on 220 windows.

Recorded run
------------

A whole run with ``--record`` on the same layout (``top-record``) gave 28
checks passed, ``mutants`` open and only the stale pending row of the
record itself failing, which was then removed. Its figures are in
``runs/signoff.csv`` and an excerpt in ``signoff/reports/pmu_top.txt``.
