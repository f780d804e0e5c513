Fill-level ECO (release 1.1)
============================

Release 1.1 adds FILL_LEVEL and IRQ_STATUS bit 3 (Interface, Fill level)
as a functional ECO on the routed top of release 1.0.1. The RTL change is
``eco/fill_level_rtl.patch``, which touches only ``pmu_ahb_slave``. The
ECO finds the registers whose data differ between the release's final
netlist and the patched RTL by an equivalence proof with the registers
paired by name, copies their cones from the patched netlist into the
routed database, removes the old cones, places only the new cells with
every other cell locked, hangs the new flip-flops on the nearest clock
leaves, joins them to a scan chain, repairs, routes the changed nets, fills
and extracts (``flow/pmu_top/eco_fill_*.tcl``, ``make eco-layout``). The
tile and its views are those of release 1.0.1.

First patch: setup missed by 28.9 ps
------------------------------------

The first patch computed the unread amount in one cycle: the pointers'
difference and, where they wrapped, the difference plus BUF_SIZE, then a
select, about 26 levels of logic. Placed into the routed top it missed
setup at SS on 18 bits of ``unread_q`` (worst -28.9 ps, total -299 ps on
the ECO's own extraction), and ``hrdata_q[11]`` missed by 3.5 ps. The
repair may only size new cells and add buffers, and left -5.4 ps even when
it was allowed to rebuild the new logic.

The unread amount is now computed in two stages, the difference and then
the wrap, and the compare drops the two results made with an old RD_PTR or
BUF_SIZE. The interface manual and the model changed with it: FILL follows
a write response one cycle later (edge b+6) and an RD_PTR write one cycle
later (d+4). That layout met setup by only 1.4 ps, on the 27-bit compare
of the unread amount with FILL_LEVEL, which synthesis had built as a
ripple of 14 complex gates. The compare is now written in two halves,
with the same function, which gave +8.1 ps.

Result
------

The changed registers are 29 bits of ``u_ahb_slave`` (``hrdata_q[3]``,
``hrdata_q[31:5]``, whose read mux gains FILL_LEVEL and bit 3, and
``irq_q``), and 86 are new (``fill_level_q``, ``difference_q``,
``unread_q``, bit 3 of ``irq_status_q`` and ``irq_enable_q``,
``pointer_write_q`` and ``pointer_write_late_q``). No output or macro pin
changes. Their cones in the patched netlist hold 698 gates on 509 leaves.
The 86 flip-flops hang on 22 clock leaves of ``clk``, which then drive 13
to 23 pins each, and join scan chain 2 between
``u_ahb_slave.base_lo_q[30]`` and ``u_ahb_slave.size_q[10]``, which grows
from 4,045 to 4,131 flip-flops. ``scan_en`` reaches them from the existing
tree.

The figures below are from the whole sign-off run of the ECO'd top (run
``eco-record``, ``signoff run signoff/pmu_top_eco.toml --record``, SIGNOFF
PASS with 30 checks) and from the release's run ``release-101``. The clean
build of release 1.1 (run ``release-11``) made the same layout (DEF
SHA-256 92c63b10).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - setup slack, SS (func)
     - +18.5 ps
     - +13.9 ps
   * - hold slack, FF
     - +9.7 ps
     - +8.2 ps
   * - setup slack, SS (shift)
     - +357.0 ps
     - +356.3 ps
   * - static IR drop at peak (limit 1.8%)
     - 1.493%
     - 1.494%
   * - power at peak (estimate, SRAMs)
     - 181.7 mW
     - 181.9 mW
   * - placed cells, cell area
     - 25,163, 3,444.8 um2
     - 25,819, 3,528.1 um2
   * - synthesized cells
     - 11,729
     - 12,437
   * - signal wire length
     - 290,696 um
     - 297,787 um
   * - SLVT share
     - 11.6%
     - 11.2%
   * - mutants, general and control
     - 86.7%, 90%
     - 86.7%, 90%
   * - line and branch coverage
     - 99.3%, 98.9%
     - 99.3%, 98.9%

The sign-off command's [frozen] check, started from the release's DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - cells added
     - at most 1,200
     - 1,099 (698 cone gates, 86 flip-flops, 136 buffers that keep the new
       loads off the release's nets, 179 repair buffers)
   * - cells removed
     - at most 450
     - 443, the old cones
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets routed again
     -
     - 2,493 (of which 208 kept their pins and were moved by the router)

Filler and decap cells around the new cells were replaced (1,647 removed,
1,078 added); the check does not count them. The ECO's own timing on its
own extraction read +8.1 ps of setup at SS and +9.1 ps of hold at FF,
against +13.9 and +8.2 ps at sign-off. The slowest paths are now the
release's ``ahb_hwdata`` inputs into ``u_ahb_slave`` (+8.1 ps on the ECO's
extraction, from 16.6 ps in release 1.0.1), which lost margin to the load
of the new buffers on those ports, and the read mux into ``hrdata_q``.

Own checks on the ECO'd layout with the tile beneath it (``make
eco-checks``, run ``release-11``):

.. code-block:: text

   FIGURE flat_setup_slack_func_SS_ps 7.36
   FIGURE flat_hold_slack_func_FF_ps 4.27
   FIGURE flat_setup_slack_shift_SS_ps 196.86
   FIGURE flat_hold_slack_shift_FF_ps 4.27
   FIGURE skew_SS_ps 31.63
   FIGURE skew_FF_ps 33.10
   scan-shift-top: SCAN PASS: 16 chains, 64762 flops
   fourstate-top-layout: X PASS pmu_top, 595 cycles, 8 bursts, 104 write beats, drain 392 cycles
   pmu_top layout: Verdict: EQUIVALENT (exit 0)

Flat hold at FF fell from +7.9 to +4.3 ps, on a path inside the top; the
top's own sign-off reads +8.2 ps there, and flat timing reads hold inside
a block a few ps worse.

Mutants and tests
-----------------

The first whole run of the ECO'd top caught 25 of 30 drawn mutants (83.3%,
against 85%). Four survivors are those of release 1.0.1, which no bench run
can reach. The fifth was new: bit 16 of FILL_LEVEL stuck at 0 in the lower
half of the compare, which no run could see, because the bench's buffers
are 4 and 8 KiB and no level had a bit between 13 and 17 set with the
upper halves equal. The run ``fill`` now writes every single-bit level
from bit 12 up with 640 bytes unread, and every single-bit level from bit
19 up with RD_PTR outside the buffer, and checks that FILL and ``irq``
stay low. The mutant is then caught (26 of 30, 86.7%), and so are a
stuck-at-0 of level bit 20 in the upper half and a stuck-at-1 of unread
bit 14, planted by hand.

That first run also failed ``levels`` and read 54.8 mW of power, because
the tile's last own run in that build had judged its GDS before the dates
were zeroed, so the tile's power was not taken from its report. The tile
was signed off again on its GDS (SIGNOFF PASS), and run ``eco-record``
followed.

Release 1.1 runs
----------------

Run ``release-11`` is ``make signoff`` from a clean checkout with an empty
``build/``, then ``signoff run --release`` of all three configurations
and ``make handoff`` twice. The checkout began at commit 168f86b and took
in db93788 (the ECO's sign-off step makes the patched model and testbench)
and a9b8b08 (the testbench patch) before the ECO's steps began, and a14a844
(the recorded figures) while the ECO's sign-off ran; none of them touches
a stage of release 1.0.1. The hand-off ran at 46525b7, which adds only the
ECO's picture rule and a CI package.

.. code-block:: text

   SIGNOFF PASS pmu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pmu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   every step passed

``make signoff`` took 5,087 s, with other runs on the machine. The three
release runs gave SIGNOFF PASS (250 s, then 2,703 s and 2,730 s for the
top and the ECO'd top side by side). ``make handoff RUN=release-11``
handed off the tile and the ECO'd top (GDS SHA-256 a617c849 and
f516f201, the judged ones), and the second call printed ``handoff:
build/handoff already holds these files``. ``make -n`` of ``tile-eco``,
``tile-views``, ``top-eco``, ``eco-layout`` and ``eco-views`` printed only
"Nothing to be done". With one byte of the ECO'd GDS changed, the hand-off
stopped with ``handoff: FAIL, build/pmu_top_eco/final/pmu_top.gds differs
from the file that the sign-off run in build/signoff/pmu_top_eco judged``,
and the file was put back.

The IR drop of both levels at 1.25 times peak power, with the ECO'd top, is
2.380% on VDD and 2.279% on VSS against 3% (estimate, ``make reports
RUN=release-11 COMMIT=a14a844``).

CI
--

``make ci`` now runs the ECO's function checks as a fourth part beside the
others, and the ECO's layout, its early, layout and frozen checks, its
equivalence, four-state run and floorplan checks at the end of the layout
chain. In run ``ci-eco``, ``bash .ci/run`` on a clean checkout of commit
bfae269 with ``build/`` empty and an empty ``HOME`` passed in 1,881 s with
nothing else on the machine. In run ``ci-loaded``, on commit 46525b7, it
passed in 3,388 s beside the three release sign-off runs.

Not checked
-----------

The case in which ``rst_n`` is asserted while bursts are outstanding and
the memory side keeps running is not driven by the bench, whose AXI model
drops its bursts at every ``rst_n`` (review row R20). The upper half of
the compare is exercised only with levels above the buffer, because the
bench's buffers are small.
