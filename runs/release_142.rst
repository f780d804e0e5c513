Release 1.4.2
=============

Release 1.4.2 corrects the documents and the top's constraint comments.
The interface manual and the specification now give the port-level facts
that they had left open or stated wrongly (Interface, sections Counting,
Snapshots, Skip count and overflow, Ring packets, Records, Record FIFO and
memory buffer, Registers and Resets, and the specification's Ring node
rule 6). The top's constraints keep the flow mode's false path from
``scan_en``, and their comments and the integration notes now say that no
mode times the top's enable network. The RTL, the
model and the constraints' meaning are those of release 1.4, so the
layouts are release 1.4's and ID still reads 0x504D5505.

Scan enable at the top
----------------------

Since the top's first floorplan, the flow mode of ``pmu_top.sdc`` has
held ``set_false_path -from [get_ports scan_en]``, while the functional
and shift modes hold ``scan_en`` by case analysis. The paths from the port
through the top's buffer tree to the top's 3,674 scan flip-flops, its 8
clock gates and the 8 tiles' ``scan_en`` pins were thus timed in no mode,
although three comments in the file and the integration notes said that
the flow timed them within the period. Timing the tree in the flow was
tried first, in three runs on b951e9a with the constraint changed in the
working tree.

Run ``scan-en-period`` removed the false path, so the flow timed the
enable within one period. The placed top missed by 212.1 ps at
``u_tile4/scan_en`` at SS on estimated wires. The tile's view needs the
enable 388.0 ps ahead of the tile's clock pin, since the tile's flow gives
its own tree the whole period from its registers' mean clock arrival, and
the top's tree took 330.8 ps through nine
BUFx12f buffers to reach tile 4 at the die's east side. One period cannot
hold both trees.

Run ``scan-en-bound`` replaced the false path by a 4.6 ns maximum delay,
the half shift period left to an input that the tester changes on a
falling edge, less the 400 ps that the shift budgets keep outside. The
bound held with ample slack:

.. list-table:: Paths from ``scan_en`` in run ``scan-en-bound``, final layout, extracted wires
   :header-rows: 1

   * - Endpoints
     - Setup slack, SS
     - Setup slack, FF
     - Hold slack, SS
     - Hold slack, FF
   * - 8 tile pins
     - +2,196.5 ps
     - +3,434.0 ps
     - +150.3 ps
     - +57.7 ps
   * - 3,674 scan flip-flops
     - +2,246.1 ps
     - +3,463.8 ps
     - +103.4 ps
     - +39.3 ps
   * - 8 clock gates
     - +3,378.5 ps
     - +4,001.8 ps
     - +282.7 ps
     - +126.9 ps

The worst path reached ``u_tile4/scan_en`` 1,733 ps after the port,
through 30 BUFx2 and BUFx3 buffers that repair had chained for slew. The
new constraint changed the synthesized netlist as well (12,162 cells
against 12,549), and the routed top missed sign-off
(``signoff run --only timing,layout,logic``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst load_slew27344/A 0.3056 ns (at most 0.25)
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.009059 ns (at least 0), u_ahb_slave.cfg_wdata_q[3]$_DFFE_PP_/QN to g_cfg[4].u_cfg_stage.wdata_out[3]$_DFF_P_/D
           fail hold/func/FF: -0.002126 ns (at least 0), ahb_haddr[12] to u_ahb_slave.hreadyout_q$_DFFE_PP_/D

The slew misses lie on the buffer tree of the record SRAMs' write mask.
The ECO's three rounds ended at -28.0, -3.1 and -9.4 ps of setup.

Run ``scan-en-synth`` kept the false path for synthesis alone, which maps
the logic before the scan flip-flops and the enable's tree exist. The
netlist then equalled release 1.4's, but the placement still diverged,
since after the scan swap the enable drives every SE pin unbuffered and
the floorplan's timing read it at -4,165.5 ps. The ECO's rounds ended at
-2.5, -2.6 and -2.9 ps of setup with one slew pin over, and the own
timing read -4.9 ps at SS on ``ahb_hwdata[3]`` to
``u_ahb_slave.cfg_wdata_q[3]`` through three hold buffers.

Both bounded layouts met the enable's bound by more than 2 ns, and both
missed on unrelated port paths by a few ps, where release 1.4's layout has
+16.1 ps. Closing a new top layout is outside this release, so the false
path stays and the documents now say what it does. Each tile still times
its own tree within a period, and the top's timing models carry no arc on
``scan_en``.

.. list-table:: Layouts
   :header-rows: 1

   * - Run
     - Top DEF
     - Top GDS
     - Result
   * - ``scan-en-bound``
     - 51e690a8
     - 9b15647b
     - setup -9.1 ps, hold -2.1 ps, 10 slew pins
   * - ``scan-en-synth``
     - 3de3b490
     - 659fe7f4
     - setup -4.9 ps (own timing), 1 slew pin
   * - ``layout-142``
     - 1d50ae27
     - c28d81d8
     - release 1.4's layout

Sign-off
--------

Run ``release-142`` ran ``make signoff`` from a clean checkout of d8de963
with an empty build folder. It took 4,589 s and ended with ``every step
passed``, and it rebuilt release 1.4's layouts byte for byte (tile DEF
00f5bd02, GDS 81f5b876, top DEF 1d50ae27, GDS c28d81d8).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff``, ``pmu_tile``
     - SIGNOFF PASS, 28 checks
     - within 4,589 s
   * - ``make signoff``, ``pmu_top``
     - SIGNOFF OPEN, 29 passed, mutants open on the ``tool:`` row of
       ``signoff/pending``
     - within 4,589 s
   * - ``make signoff``, own checks
     - unit, four-state, flat timing, skew, scan shift, equivalence of
       every netlist, counter count and formal proofs all passed
     - within 4,589 s
   * - ``signoff run signoff/pmu_tile.toml --release``
     - SIGNOFF PASS, 28 checks
     - 309 s
   * - ``signoff run signoff/pmu_top.toml --release``
     - SIGNOFF FAIL, 29 passed, mutants failed, since a release run
       allows no open item
     - 3,041 s
   * - ``make handoff RUN=release-142``, twice
     - the first call wrote both levels, the second did nothing
     -

The figures equal those of run ``release-14`` and of
``runs/signoff.csv``, and the record check passed at both levels: tile
8.386 mW, setup +22.6 ps and hold +8.0 ps, top 95.833 mW, setup +16.1 ps
and hold +16.7 ps. Flat timing gave +19.4 ps of setup (func SS) and +9.1
ps of hold (FF), and the counter skew was 30.9 ps at FF. Coverage of the
top was 99.37% of lines and 98.97% of branches. The top's mutant check,
the ``tool:`` row, was tried again and again caught 23 of 30 general and
18 of 20 control mutants, with every proof stopped at its CPU limit. The
hand-off's MANIFESTs name release 1.4.2, and the top's names its judging
run as SIGNOFF OPEN. ``make reports`` rewrote ``doc/timing_report.rst``
and ``doc/ir_report.rst`` from these runs, whose exceptions table now
carries the new reason of the false path.

CI
--

Run ``ci-142``, ``bash .ci/run`` on a clean checkout of d8de963 with an
empty build folder and ``HOME``, ran beside ``make signoff`` and passed in
1,934 s. The top's mutant check, in a sign-off run of its own, ended open
on its ``tool:`` row after 1,932 s, as in ``ci-141c``.

Not run
-------

No testbench drives a change of ``scan_en``. The shift simulation holds
it at 1 and the functional benches at 0, so the tester's timing of the
enable, on which the 4.6 ns bound of the trial runs rested, was not
simulated. The trial layouts were not taken through the function, power,
IR or DRC checks.
