Tile routed and signed off
==========================

Run ``tile-signoff`` took ``pmu_tile`` from the RTL through scan
stitching, the clock tree, routing, the ECO stage and the GDS (commit
3c8eac3, 6 threads, about 2 minutes), and then through a whole sign-off
run (about 7 minutes), which gave SIGNOFF PASS with 26 checks passed and 8
not applicable.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 113 s
   PASS  ir           2 of 2 items passed, 371 s
   PASS  drc          3 of 3 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 249 s
   SIGNOFF PASS pmu_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

Layout runs
-----------

The layout took ten runs. The ones that decided something:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Utilization
     - Finding
   * - 1
     - outline 1.08 times the scan netlist's area, chains in plain order
     - +22.1
     - -30.8
     - 2
     - 70.1%
     - 3,046 hold buffers, about 2,600 on scan hops between clock branches
   * - 2
     - chain order follows the clock branches, hold margin 5 ps
     - +24.9
     - -10.7
     - 0
     - 67.9%
     - 809 hold buffers, misses left only on ``rst_n``
   * - 3, 4
     - LVT clock buffers, buffers at the scan ports, port budgets in the
       sign-off configuration
     - +28.2
     - +4.0
     - 0
     - 67.3%
     - every sign-off check but ``ir`` passed, at 11.8%
   * - 5
     - row below the notch cut
     - +19.8
     - -0.4
     - 1
     - 67.3%
     - the drop came from the rail on the notch edge
   * - 6
     - fences kept through the clock tree
     - +21.0
     - +5.6
     - 1
     - 67.9%
     - clock slew 115 ps and skew 63 ps, so reverted
   * - 7
     - fences released before the tree
     - +18.9
     - +0.5
     - 0
     - 67.5%
     - skew 6 to 11 ps, but one group cell crossed into the other half
   * - 8
     - keep-out strip between the halves, ECO judged at the flow's margins
     - +28.3
     - +7.1
     - 0
     - 67.7%
     - all checks passed, IR drop 0.53%
   * - 10
     - M5 straps at a 4.32 um pitch
     - +12.1
     - +9.9
     - 0
     - 67.7%
     - final, IR drop 0.385%

The router's placer keeps every other cell out of a fence, even an
inclusive one, so clock and repair buffers could not sit beside their loads
while the group fences stood. The fences are therefore released just
before the clock tree, and a 0.54 um keep-out strip between the halves
keeps each group in its half.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, TT, FF
     - +14.1, +77, +106 ps
   * - hold slack at FF, TT, SS
     - +9.8, +16.3, +27.8 ps
   * - clock skew, latency, clock-pin slew
     - 7.8 ps, 179 ps, 28 ps
   * - IR drop at the peak workload
     - 0.385% (2.4 mV) at 15.9 mW, limit 0.6%
   * - cells, cell area
     - 30,854 placed, 5,007 um2
   * - utilization of the L-shaped core
     - 67.7% (south-west 63.5%, south-east 71.0%, north-west 68.1%)
   * - die
     - 115.9 x 89.1 um
   * - scan
     - 8 chains of 954 or 955 flops, chains 0 to 3 inverted

Open
----

The ``rst_n`` port has +14 ps of setup and +9.8 ps of hold with its 450 ps
budget, and relies on the ECO's hold buffers. The ECO times both corners in
one session and sign-off one corner a session; they differed by 2 to 5 ps
of hold, which the flow's 5 ps hold margin covers only just.
