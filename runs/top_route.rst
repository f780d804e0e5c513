Top routed
==========

Run ``top-route`` took ``pmu_top`` from the RTL through the floorplan,
scan stitching, the clock tree, routing, the ECO stage and the GDS on the
routed tile's views (commit 8335758, 6 threads), and then through a whole
sign-off run, which gave SIGNOFF FAIL.

.. code-block:: text

   PASS  slack        setup +12.8 ps at SS, hold +8.3 ps at FF, func and shift
   PASS  routing      0 violations, no opens or shorts
   PASS  lvs, drc, clocks, electrical, sdc, constrained, exceptions, crossings
   OPEN  mutants      23 of 30 caught in the general draw (at least 26)
   FAIL  ir           drop/VSS 2.5268 % (at most 1.8), 15.9 mV at clkbuf_sram_2
   FAIL  equiv        64 of 3616 macro inputs differ: u_tile7/scan_in[0] ...
   FAIL  rtl          the same 64 tile scan inputs

Floorplan
---------

The die is 543.24 x 197.64 um. The west column is 36.5 um wide and holds
the four SRAMs at its east side, pins facing west, and most of the top's
own logic at 49.9% of its rows. The tiles stand in two rows of four with
10.8 um channels between them and between the rows (at most 12 um), row 1
turned by 180 degrees so that both rows' notches face the channel between
them. Each lane port faces its tile's pin.

Cause of the open items
-----------------------

The IR drop is worst at the SRAM clock buffers in the west column, which
sees the top's densest logic and the SRAMs under the fewest bumps, since
the column is narrower than the 50 um bump pitch. The tile's drop (0.385%)
is counted at the tile, not here.

The equivalence items fail because the tiles' ``scan_in`` pins are wired to
the chains in the layout and tied to 0 in the RTL. The configuration holds
them at 0 for the comparison, which the run did not accept for macro pins.

The mutant survivors are listed in the bench's pending list: four cannot be
reached from the top's pins, two change only timing that the interface
leaves free, and one (bit 10 of RD_PTR in the writer's end-of-read sum) no
run has yet shown.
