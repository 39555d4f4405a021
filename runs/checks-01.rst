checks-01: the flow's checks fail on bad inputs
===============================================

Each fault below was planted in a scratch copy of the project and the CI chain (partition synthesis to
placement, floorplan check, early sign-off, views, top synthesis and early sign-off) was run on it. Each one
stopped the chain where the table says.

.. list-table::
   :header-rows: 1

   * - Fault
     - Where the chain stopped
   * - a partition output without an output delay
     - ``check_setup`` in the floorplan stage (FLW-0941)
   * - a partition constraint that names a port that does not exist
     - synthesis, STA-0366
   * - a partition macro moved onto another
     - macro placement, MPL-0041
   * - the ``VDDARRAY!`` connection of an SRAM removed
     - the supply check after the grid, FLW-0912
   * - the output delay of ``smp_ready`` removed
     - the top's early sign-off, ``constrained``
   * - a top constraint that names a port that does not exist
     - top synthesis, STA-0366

The floorplan check (``make part-check``) exits 1 on the two bad cases in tests/cases (a routing-layer setting
of TopMetal1, and ``u_ctx`` turned to R0). ``make part-check-cases`` runs both in CI. On the placed partition
it reports its two misses (utilization and chain length) as open while signoff/pending lists them, and fails
on a listed item that passes.
