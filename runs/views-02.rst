views-02: the views' wider data grid against flat timing on top-18's databases
==============================================================================

views-02 wrote the partition's timing views again from part-12's ECO database with flow/views.tcl of
commit 0bc54fb, whose data grid reaches 3.0 ns at slow (2.0 ns at typ, 1.5 ns at fast) in place of 1.0,
0.7 and 0.5 ns, and ran ``make check-views``'s three sides against top-18's routed top at slow and fast.
It decided whether the one miss of top-18 lies in the grid. The top's database is top-18's third round, so
the views are compared against the same flat timing as there. Each corner was written in a session of its
own (two threads each, the three side by side, under 3 minutes). The logs give

::

   [INFO FLW-0955] slow: arcs over 0.04 0.12 0.3 0.6 ns of clock and 0.02 0.1 0.25 0.5 1.0 3.0 ns of data transition, check arcs with the level's derates
   [INFO FLW-0955] typ: arcs over 0.03 0.09 0.2 0.45 ns of clock and 0.015 0.07 0.18 0.35 0.7 2.0 ns of data transition, check arcs with the level's derates
   [INFO FLW-0955] fast: arcs over 0.02 0.06 0.15 0.3 ns of clock and 0.01 0.05 0.12 0.25 0.5 1.5 ns of data transition, check arcs with the level's derates

Result
------

``make check-views`` (VIEW_LIB_DIR at the new views, PART_FINAL part-12, TOP_FINAL top-18's eco3) passed at
both corners:

::

   largest latency difference +0.029 ns at u_part0/clk (latency_early), limit 0.050 ns
   largest arrival difference +0.074 ns at u_part0/up_data[6] (arrival_late), limit 0.100 ns
   largest required difference +0.046 ns at u_part0/dn_data[0] (required_early), limit 0.100 ns
   views against flat, slow: pass
   largest latency difference +0.012 ns at u_part0/clk (latency_early), limit 0.050 ns
   largest arrival difference -0.046 ns at u_part2/clk (pin_late), limit 0.100 ns
   largest required difference +0.016 ns at u_part0/up_credit (required_early), limit 0.100 ns
   views against flat, fast: pass

.. list-table:: ``u_part3/up_credit``, view against flat (ns)
   :header-rows: 1

   * - Quantity
     - top-18, grid to 1.0 ns (slow)
     - views-02 (slow)
     - views-02 (fast)
   * - required, late
     - fail, as below
     - 11.273 against 11.267, +0.006
     - 9.564 against 9.577, -0.014
   * - required, early
     - -0.148 (slow), -0.131 (fast)
     - 4.001 against 3.997, +0.004
     - 1.897 against 1.907, -0.010

The pin's 2.53 ns of transition at slow now lies inside the grid, and the view's required times come within
0.014 ns of flat timing there. Every other figure is that of top-18, since the other pins' transitions lay
inside the old grid. The top's design is unchanged by this run: the hold delay cell still drives the 1,660
um channel net, which sign-off's slew check passes. The run reads top-18's database only; the closing run
of release 1.2 writes the views with this grid from its own partition.
