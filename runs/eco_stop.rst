Writer stop in metal (release 1.2.1)
====================================

Release 1.2.1 clears CTRL.WRITER_EN on a write response other than OKAY
(Interface, Write errors) and reads revision 0x03. It is made in metal
alone on the routed top of release 1.2 (``make eco-layout``,
``flow/pmu_top/eco_stop_*.tcl``), and the tile is that of release 1.2. The
RTL change is ``eco/writer_stop_rtl.patch``, and the model and bench change
``eco/writer_stop_tb.patch``.

Function
--------

The model and bench follow the manual's section Write errors. The bench
checks every rise of ``awvalid`` against the model's rule for a decision,
and CTRL, AXI_ERR_COUNT and AXI_ERR exactly on every read. Sign-off allows
twelve bench runs, so the cases run one after another, each from a reset of
both domains, in the run ``+test=writer``: an error on the first, middle or
last of one to four outstanding bursts, CTRL writes in cycles b+1 to b+3,
errors on several bursts with a restart between them, a write of 1 to
AXI_ERR at the same edge, an error during a drain with records held back,
restarts in a wrapping buffer, and each reset alone in traffic. It takes
the place of release 1.2's random power-up run of ``reset_both``, and
starts from random register contents itself. The ``axi`` run restarts the
writer after each error.

On release 1.2's RTL with the patched bench, the writer run fails first at
``BENCH FAIL cycle 613: CTRL read 00000005, expected 00000001``, and so do
``axi`` and every run that reads ID. On the patched RTL all twelve runs
pass in 4.3 s of simulation, with coverage of 99.35% of lines and 98.94% of
branches and 26 of 30 and 18 of 20 mutants caught, the six survivors of
release 1.2 and none in the change. Four mutants of the change made by hand
(the error setting WRITER_EN, clearing all of CTRL, the CTRL write winning
at the same edge, and the clear one cycle late) each failed the bench,
tried while the cases were still runs of their own. A burst
made stale by a BUF_SIZE write and then answered with an error (review row
R31) is not driven by a run.

Spares and nets
---------------

The change puts a NAND2 and an inverter between the WRITER_EN register
(``u_ahb_slave.ctrl_q[2]``) and its old data, and takes the complement of
``u_axi_writer.error_q`` from the buffered copy whose driver stands nearest
to the register. Revision bit 0 moves from its ``TIELOx1`` to its
``TIEHIx1``.

.. list-table::
   :header-rows: 1

   * - Gate of the change
     - Spare
     - Distance from the register
   * - NAND2 of the old data and NOT ``error_q``
     - ``spare_44_nand2_1`` (``NAND2x1_ASAP7_75t_L``)
     - 7.6 um
   * - inverter to the register's data input
     - ``spare_44_inv_1`` (``INVx2_ASAP7_75t_L``)
     - 9.3 um
   * - revision bit 0
     - ``u_ahb_slave.u_revision.g_bit[0].u_high``
     - 1.8 um from its reading gate

No spare flip-flop is used, so no register is left off the scan chains.
The tapped copy of NOT ``error_q`` is ``net22851``, which the slave's status
logic reads 1.1 um from the register.

Nine nets change their pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Route
   * - ``_06690_``, the old data
     - now ends at the NAND2
     - branch added on M2 and M3
   * - ``net22851``, NOT ``error_q``
     - gains the NAND2
     - its wires reach M5, so a branch is routed to a pin on its own M2
       segment
   * - ``eco_stop_nand``, ``eco_stop_data``
     - new
     - routed on M2 and M3
   * - ``spare_44_low``, the cluster's tie
     - loses three spare inputs
     - keeps its wires, less six shapes on those pins
   * - ``net26341``, ``net10025``
     - the written data skips a repair buffer (below)
     - branch added, and six shapes removed
   * - ``u_ahb_slave.revision[0]``
     - driven by the tie-high cell
     - routed on M2
   * - ``net26478``
     - the hold buffer's output, left open
     - removed

First layout: setup missed by 2.9 ps
------------------------------------

The written data reaches the register from ``ahb_hwdata[2]`` through a hold
buffer, a repair buffer, an AO32 and a second hold buffer, with 41.0 ps of
setup slack at SS. The first layout took the second hold buffer out of the
path, since the two gates give the delay that it gave at FF, and missed
setup at SS by 2.9 ps on the change's own extraction:

::

   47.3 -> 65.8   _15158_/Y (AO32x1_ASAP7_75t_R)   now drives 7 um to the spare NAND2
           33.2   spare_44_nand2_1/Y (NAND2x1_ASAP7_75t_L)
           18.1   spare_44_inv_1/Y (INVx2_ASAP7_75t_L)
           -2.9   slack (VIOLATED)

The AO32 now takes the written data from the first hold buffer's output,
ahead of the repair buffer (28.2 ps at SS), whose two other loads keep it,
and the data's pin moves to the NAND2's faster input. The path then meets
with 25.0 ps.

Routing the changed nets alone
------------------------------

The changed nets are routed in a session from the edited DEF in which every
other net is special, with its wires as special wiring, so that the router
moves none of them. Three layouts led to the method:

* With the router's top layer at M5, the tapped net kept its wires, but the
  new routes used M4 and M5 freely.
* With M3 as the top layer, the router routes a net with wires above it
  anew. Held as special wiring of the net itself, those wires do not count
  as joined, so the router built a second tree of ``net22851`` on M2 and M3.
* The new pin is therefore routed as a net of its own to a pin laid on one
  of the tapped net's M2 segments, which leaves the held wires for that
  session, and the route is spliced into the net as a branch. The via pads
  at the segment's ends then stand alone and break the minimum area, two
  markers that ``scripts/route_markers.py`` excuses.

Routing the tie net again removed three M4 segments and five V3 vias. A
net that only loses pins now keeps its wires, less the shapes that reached
those pins, and M4 and V3 stay as they were.

Result
------

.. list-table:: Shapes changed, from ``scripts/def_layer_changes.py``
   :header-rows: 1

   * - Layer
     - Added
     - Removed
   * - V1
     - 9
     - 8
   * - M2
     - 30
     - 7
   * - V2
     - 43
     - 4
   * - M3
     - 23
     - 1

M1, V3, M4 and every layer above are unchanged. The change's own
extraction gives, in run ``release-121`` (``make eco-check``):

.. list-table:: Slack in ps, release 1.2 and 1.2.1
   :header-rows: 1

   * - Endpoint
     - Setup SS, 1.2
     - Setup SS, 1.2.1
     - Hold FF, 1.2
     - Hold FF, 1.2.1
   * - WRITER_EN data input
     - +41.0
     - +25.0
     - +20.2
     - +25.2
   * - loads of ``net10025``
     - +31.8
     - +29.1
     - +14.9
     - +15.9
   * - loads of ``net22851``
     - +196.6
     - +186.3
     - +68.2
     - +73.1
   * - design, func
     - +23.8
     - +23.8
     - +8.0
     - +8.0

Sign-off
--------

Run ``eco-record`` was ``signoff run signoff/pmu_top_eco.toml --record``
with the checks that give the recorded figures, on the layout with DEF
SHA-256 36f35ea2. Run ``release-121`` was ``make signoff`` from a clean
checkout of 1cfe4ef, which built release 1.2's two levels byte for byte as
in run ``release-12`` and then the change, with the same DEF 36f35ea2, and
``signoff run --release`` of the three configurations:

::

   PASS  frozen       15 of 15 items passed, 105 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pmu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The [frozen] items (base layers, ports, pins, outline, clock tree, M5 to
M9, V4 to V8) show 0 changes, with 0 cells added, removed, resized or moved
and 9 nets rerouted. Equivalence with the resynthesized patched RTL and
with the RTL pass, and so do the own checks on the changed layout: the
proof of ``make eco-equiv``, the four-state run, flat timing (func SS
+20.44 ps, FF hold +4.68 ps, shift +260.98 and +4.68 ps), counter skew
(28.5 ps at SS, 42.7 ps at FF), the scan shift through all 16 chains of
the top and the 8 of each tile (64,762 flip-flops), the floorplan check
with ``--used-spares`` and ``--revision 0x03``, and SLVT (9.86%). The top
of release 1.2 signs off in the same run with the same timing.

The DRC deck ran on the default draw of the top's windows in the release
run, and on two more draws (``signoff run signoff/pmu_top_eco.toml --only
drc --seed 2`` and ``--seed 3``, each with its own ``--out``) on the same
GDS (SHA-256 b554c0e2). Each draw read 220 windows, the three together 410
of the 1,100, counted as distinct by the content of the clip with its dates
zeroed, and no judged marker was found (557,744 to 562,308 markers of the
rules that stock blocks break too). The run does not tell whether a window
holds the change's corner.

CI builds the change and runs its function checks, its own checks, its
early, layout and [frozen] sign-off checks, its equivalence and its
four-state run beside those of both levels. Run ``ci-121``, ``bash
.ci/run`` on a clean checkout with nothing else running, passed in 2,022 s,
since the change's layout sign-off (613 s) followed the top's. With the
tile's checks beside the top's flow and the top's beside the change (run
``ci-121b``, 1,848 s) the function runs became the longest part, and with
five threads each (run ``ci-121c``, commit 3b19549) CI passed in 1,425 s.
