top-27: the top on part-20
==========================

top-27 is the top that ``make signoff NUM_CORES=12`` built in the same clean clone of commit 018e118 as
part-20, on part-20's ECO views, without interruption. The top's RTL, constraints and flow are those of
top-26; only the partition beneath it changed, whose port diodes now stand at their pins.

::

   demod_part-base: exit 1
   demod_top-base: exit 1
   demod_top-eco: exit 0
   demod_top-eco2: exit 0
   demod_part: exit 0
   demod_top: exit 0

The base runs failed as designed. The top's base run missed setup by 1.687 ns at slow into
``u_aa_lookup.lookup_misses[14]``, hold at typ and fast in the lookup's scan path (-0.086 ns at fast) and in
shift (-0.686 ns at slow), the slew limit at ``u_pkt_buffer.u_pkt0.u_macro/A_MEN`` and ``A_REN`` (0.637 and
0.624 ns against 0.5952) and capacitance at eight pins. The first round repaired them all (setup +0.191 ns,
hold +0.002 ns in its run), the second raised hold to +0.040 ns, and the third repaired nothing further.

ECO rounds
----------

::

   round 1  [INFO FLW-1142] before: 4.648 to 5.156 ns after the PLL at slow, skew 0.507 ns
            [INFO FLW-1142] early branches raised: 4.375 to 4.845 ns after the PLL at slow, skew 0.470 ns
            [INFO FLW-1144] 105 delay cells swapped, 31 delay cells inserted
            [INFO FLW-1142] after: 4.548 to 5.083 ns after the PLL at slow, skew 0.535 ns
   round 2  [INFO FLW-1142] before: 4.514 to 4.970 ns after the PLL at slow, skew 0.456 ns
            [INFO FLW-1142] early branches raised: 4.398 to 4.801 ns after the PLL at slow, skew 0.403 ns
            [INFO FLW-1144] 129 delay cells swapped, 24 delay cells inserted
            [INFO FLW-1142] after: 4.398 to 4.803 ns after the PLL at slow, skew 0.405 ns
   round 3  [INFO FLW-1104] func before the repair at slow: setup 0.196 ns, hold 0.256 ns
            [INFO FLW-1104] func before the repair at fast: setup 2.449 ns, hold 0.060 ns

Sign-off
--------

::

   SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: top-26 and top-27
   :header-rows: 1

   * - Figure
     - top-26
     - top-27
   * - setup, hold (ns)
     - +0.266, +0.058
     - +0.196, +0.056
   * - cells at synthesis, placed, area (um2)
     - 15,195, 21,648, 368,771
     - 15,195, 21,637, 368,309
   * - routed utilization (project's check)
     - 35.14%
     - 35.10%
   * - wire (um)
     - 1,661,135
     - 1,684,236
   * - power at typ (mW), IR drop
     - 187.26, 0.165%
     - 187.35, 0.165%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines and branches
     - 98.18%, 97.94%
     - 98.18%, 97.94%

No DRC marker. ``rtl_simulation_s`` is 33.1 s.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (check-timing)
     - pass: func setup +0.091 and hold +0.256 ns at slow, +2.404 and +0.060 ns at fast; shift setup +3.850
       and +7.745 ns, hold +0.207 and +0.056 ns; no unconstrained endpoint; forwarded budgets met (setup at
       least +0.015 ns at the stream ready at slow, hold at least +0.171 ns at the sample inputs at fast)
   * - views against flat (check-views)
     - pass: at slow latency +0.025 ns, arrival +0.078 ns, required +0.043 ns at most; at fast +0.009,
       -0.041 and +0.015 ns
   * - clock insertion and skew, flat (check-clock)
     - pass: 4.465 to 4.915 ns, skew 0.450 ns at slow (top registers 4.587 to 4.840 ns, top memories 4.757 to
       4.816 ns, partitions' registers 4.465 to 4.915 ns, the latest at ``u_part3/u_ctrl/crc_high[0]``); 2.028
       to 2.281 ns, skew 0.253 ns at fast
   * - the partition's tree alone (check-clock-part)
     - pass: 1.980 to 2.316 ns, skew 0.336 ns at slow; 0.855 to 1.015 ns, skew 0.159 ns at fast
   * - utilization (check-utilization)
     - pass: top 35.10%, partition 55.84%
   * - reset-X, scan shift of the partition's two chains
     - pass
   * - full load, scan shift of all ten chains on the routed top
     - pass

The command ended at 03:37 (2 h 26 min), with every sign-off run and project check at exit 0 but the base
runs, which fail by design.

The forwarded stream ready keeps only +0.015 ns of setup at slow in flat timing (+0.529 ns in top-26). The
check passes; the path was not traced.

Hand-off and budgets
--------------------

In the same clone after the command, ``make handoff PART_FINAL_VARIANT=eco TOP_FINAL_VARIANT=eco3
HANDOFF_RUN=top-27 HANDOFF_THREADS=3`` wrote 30 files (ended at 03:56) with every read-back passing. The
consuming session of the top's Liberty gave each interface group the slack of flat timing to the printed
0.001 ns at slow and fast, and the top's Liberty leaves 23 signal ports without an arc, as before. ``make
budgets`` with ``PART_FINAL`` and ``TOP_FINAL`` at the ECO databases found positive setup and hold slack for
every port group at every placement, alone, on the views and flat, the least +0.098 ns (hold of the
correction group alone at fast).

Layout checks outside sign-off
------------------------------

After the top's sign-off, two checks that ``signoff`` does not make were run by hand on the top's GDS
(build/top/results/ihp-sg13g2/demod_top/eco3/6_final.gds).

The kit's TopMetal2 table (``run_drc.py --table=topmetal2``, recommended rules included) ran in 60 s and
found no marker, TM2.bR included.

The kit's antenna deck, changed so that a diode or a driver counts only from the metal that joins it, ran in
KLayout on four threads in 19 minutes and found no net over the ratio (no marker in any category). In top-26
the same deck found ``smp_q[2]`` of both north partitions at 585 against 200.
