SRAM stack between the M7 straps
================================

Run ``top-check`` was the whole sign-off of the layouts of run
``top-balance`` (tile at commit e611369, top at commit bdb068a, 8
threads). It passed every check but three. ``record`` failed because the
layout had changed since the last recorded run, and ``mutants`` because
its pending row still stood while the check passed. The third was a real
fault:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2598 s
         fail rule/V6.S.1-2-3: 18 of 'Min. spacing between V6 : 45nm' at (32.97, 29.47) in pmu_top,
         (32.97, 29.31) in pmu_top, (32.89, 29.31) in pmu_top and 15 more

Cause
-----

The markers stood in columns at x = 32.9 um, on the east edge of the SRAM
stack. The die had grown by 0.54 um when synthesis ran again on the new
tile views, so the M7 straps, which count from the core's west edge,
moved against the stack, whose place counts from the tiles at the east.
One strap then crossed the stack's edge. The SRAMs' grid and the top's
grid each put a V6 array on that strap, 150 nm apart, and their cuts broke
the spacing rule. In run ``top-final`` the edge had happened to lie
between straps. A scan of the DEF's V6 arrays found 48 pairs of arrays
closer than 0.34 um in this layout.

Fix
---

The stack moves west until both of its edges lie at least a quarter of
the gap from either strap, 0.43 um in this floorplan. The strap settings
now stand in the floorplan's configuration, read by the grid and by the
macro placement. The same scan found no close pair in the new layout.

With the stack moved, placement and the tree changed, and the tree builder
left the tile pins 22 to 42 ps late against the top's registers. Flat
timing then missed setup at SS by 9.5 ps on the lanes into ``u_tile4``.
Buffers in front only correct an early pin, so a late pin's leaf buffer
now takes its input from one level further up the tree. The longer net
above slows the other sinks of that level, so a step is kept only where
the pins' lateness added up falls. Six steps were kept, and the latest
pin ended 26 ps late on the placement's estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-balance
     - stack moved
     - leaves moved up
   * - V6 array pairs closer than 0.34 um
     - 48
     - 0
     - 0
   * - tile pins late against their aim (estimate)
     - 7 to 18 ps
     - 22 to 42 ps
     - -6 to 26 ps
   * - flat timing, func SS setup
     - +16.4 ps
     - -9.5 ps
     - +12.1 ps
   * - flat timing, FF hold
     - +9.7 ps
     - +10.0 ps
     - +7.9 ps
   * - top's own timing (flow), SS setup and FF hold
     - +16.7, +8.7 ps
     - +17.7, +10.0 ps
     - +16.6, +10.1 ps
   * - counter skew, SS and FF
     - 26.4, 29.4 ps
     - 25.7 ps at SS
     - 31.6, 33.1 ps

The last column is commit ac23462. Scan shift through all 8 and 16 chains
and the four-state run of the routed top pass on it.

Not checked here
----------------

The DRC deck runs on a sample of 220 of the die's 1,100 windows, so the
whole run's pass covers only those. The sign-off command judges commit
ac23462 in the release run.
