release-02: release 1.1, the release runs and the hand-off
==========================================================

release-02 ran ``make release NUM_CORES=8 RELEASE_RUN=release-02`` in the clean clone of commit 1985401
right after its ``make signoff`` (runs part-10 and top-16), from 23:49 to 00:14. It runs the release bars of
both levels side by side on the signed-off databases, then ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Time
   * - ``demod_part``
     - SIGNOFF PASS
     - 29 passed (record included); not applicable: lock, frozen, rebuilt, levels, faults
     - 10 min
   * - ``demod_top``
     - SIGNOFF PASS
     - 30 passed (record included); not applicable: lock, frozen, rebuilt, faults
     - 16 min

Because record passed at both levels, the figures of the release runs equal those in runs/signoff.csv. lock is
not applicable in the clone, which has no locked copies beside it.

The hand-off (7 min on eight threads) wrote 29 files in build/handoff with their manifest
(``manifest: 29 files, commit 19854015d3ab80041daac3cf12d480ba6cbd0b85 (dirty), run release-02``). The clone
was dirty only in runs/signoff.csv, which the recording sign-off runs rewrite. Its read-backs passed, among
them:

::

   demod_part_func_slow: 41636 cells, 0 unannotated nets, 0 unconstrained endpoints, worst setup 0.144 ns,
                         hold 0.380 ns, Liberty 100 ports and 167 arc sets, 1 signal ports without an arc (test_mode)
   demod_top_func_fast:  21191 cells, 0 unannotated nets, 0 unconstrained endpoints, worst setup 2.740 ns,
                         hold 0.043 ns, Liberty 176 ports and 138 arc sets, 86 signal ports without an arc

As in release-01, the top's Liberty leaves 86 signal ports without an arc (the ``m_axis_*`` outputs among
them), since ``clk_core`` is generated inside the block, and the hand-off SPEF of each corner scales
capacitance and resistance by the PDK's ratios, while sign-off scales capacitance alone. The partition's
views in the hand-off carry the setup arcs at the data pins' median transition, and the comparison of the
views with flat timing at the partitions' pins is that of run top-16, which still fails.
