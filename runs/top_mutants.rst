Mutants of the top caught by exact timing rules
===============================================

Run ``top-mutants`` ran the sign-off command's ``bench``, ``coverage``
and ``mutants`` checks of ``pmu_top`` on the bench of commit ed2cf90
(4 threads). The general draw passes with 26 of 30 caught, against 23 in
run ``top-record``. The RTL did not change.

Cause
-----

Three survivors of run ``top-record`` changed what the ports show, but
the interface manual left that behaviour free, so no check could fail on
them:

.. code-block:: text

   rtl/pmu_ahb_slave.sv:92   '~tiles_ready_q' stuck at 0 in 'tile_window & ~tiles_ready_q'
   rtl/pmu_axi_writer.sv:51  u_ahb_slave.rd_ptr[10] stuck at 0 in 'rd_ptr + size_records'
   (early flush)             a short burst decided while a take is being packed

Fix
---

The interface manual now states the writer's burst rule (the four counts
that bound a burst, when the writer flushes a short one, and when a
decision can happen) and the wait states of every AHB access, also in the
first cycle after reset. The reference model gives both, and the top's
bench checks ``ahb_hreadyout`` in every cycle of a data phase and
``axi_awaddr`` and ``axi_awlen`` in every cycle. Run ``reset_clk`` now
writes a tile register as the first access after reset, and run ``full``
fills a wrapped buffer whose read pointer stands at 1024 bytes. No run was
added, and the ten runs take 3.9 s together in Verilator.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-record
     - top-mutants
   * - general draw caught
     - 23 of 30
     - 26 of 30
   * - control draw caught
     - 18 of 20
     - 18 of 20, one more proved equivalent
   * - line and branch coverage
     - 98.8%, 98.6%
     - 99.3%, 98.9%

Survivors
---------

Four of the general draw survive, and none of them can be reached from
the top's pins within the bench's time:

* ``rtl/pmu_counter.sv`` lines 13 and 16, which clear the wrap flag, show
  only when a 32-bit accumulator wraps, after about 1.4 billion cycles at
  three events a cycle. The counter's own unit test covers the wrap at 8
  bits, but only benches of the top count for this check.
* ``rtl/pmu_ring_rx.sv:87``, bit 26 of the drain cycle counter, needs a
  drain of 2^26 cycles.
* ``rtl/pmu_tile_trigger.sv:41``, the tile's busy path: the trigger unit
  sends a take only when no snapshot is in flight, which ends long after
  every tile's load flag has cleared, and TRIG_EN resets to 0.

Two of the control draw survive: ``u_group7.rst_q`` inverted in the
accumulator clock enable (``rtl/pmu_group.sv:53``) and ``out_own_q`` of a
tile's ring stuck at 1 (``rtl/pmu_tile_ring.sv:164``).

Not checked
-----------

The exact length of a flush burst is stated but not checked, because the
FIFO count is not visible at the pins. The bench has not yet run on the
netlists with these checks. Lines 155 and 156 of ``pmu_ahb_slave.sv``, the
wait for tiles still in reset on an address phase accepted at the edge
where ``rst_n`` is first sampled high, stay uncovered, since the interface
does not allow such an access.
