release-01: release 1.0, the release runs and the hand-off
==========================================================

release-01 ran the release bars of both levels and the hand-off on the databases of the closing
``make signoff`` (runs part-09 and top-15), in its clean clone of commit 0d71dc1, with the commands of
``make release``:

::

   signoff run signoff/demod_part.toml -j 8 -D variant=eco --release
   signoff run signoff/demod_top.toml -j 8 -D part_views=.../demod_part/eco -D variant=eco2 --release
   make handoff PART_FINAL_VARIANT=eco TOP_FINAL_VARIANT=eco2 PART_VIEWS=.../demod_part/eco HANDOFF_RUN=release

The release run of the partition went beside the flow of the top as soon as the sign-off of the partition had
ended (18:21 to 18:32), and that of the top beside the checks of the project (19:03 to 19:20).
``make release`` itself was therefore not invoked, and the commands are the ones it runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Time
   * - ``demod_part``
     - SIGNOFF PASS
     - 29 passed (record included); not applicable: lock, frozen, rebuilt, levels, faults
     - 11 min
   * - ``demod_top``
     - SIGNOFF PASS
     - 30 passed (record included); not applicable: lock, frozen, rebuilt, faults
     - 17 min

Because record passed at both levels, the figures of the release runs equal those in runs/signoff.csv. lock is
not applicable in the clone, which has no locked copies beside it.

The hand-off (``make handoff``, 5.4 min on eight threads) wrote 29 files in build/handoff with their manifest
(``manifest: 29 files, commit 0d71dc1 (dirty), run release``). The clone was dirty only in runs/signoff.csv,
which the recording sign-off runs rewrite. The checks of the hand-off passed. They cover the GDS of the top,
the LEFs of both levels and the PLL, the PLL views at each corner, and the read-back of the netlist, SPEF, SDC
and Liberty of each level in each mode and corner:

::

   demod_part_func_slow: 41636 cells, 0 unannotated nets, 0 unconstrained endpoints, worst setup 0.144 ns,
                         hold 0.380 ns, Liberty 100 ports and 167 arc sets, 1 signal ports without an arc (test_mode)
   demod_top_func_fast:  21195 cells, 0 unannotated nets, 0 unconstrained endpoints, worst setup 2.718 ns,
                         hold 0.022 ns, Liberty 176 ports and 138 arc sets, 86 signal ports without an arc

The top's Liberty leaves 86 signal ports without an arc (the ``m_axis_*`` outputs among them), since
``clk_core`` is generated inside the block and the model has no arc from ``ref_clk`` to those ports. The
integration notes give the port budgets that stand in for them. The hand-off SPEF of each corner scales
capacitance and resistance by the ratios of the PDK, while sign-off scales capacitance alone.
