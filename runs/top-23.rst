top-23: the top of the mended RTL
==================================

top-23 is the top that ``make signoff NUM_CORES=8`` built in a clean clone of commit 3c52637 (part-16 is its
partition), with the locked limits beside it and an empty build folder, on part-16's ECO views. The command
started at 03:51. At 05:33, while the top's first ECO round ran, the clone was brought to commit 3a21f8d,
whose RTL, constraints, flows and scripts are those of 3c52637 and whose testbench, cases and model add the
noisy decoder run, so the top's sign-off and the project's checks read 3a21f8d (the partition's second
sign-off on that testbench is in part-16). The top's change of RTL is the LOCK and SWEEP_BUSY synchronizers,
which no longer take ``presetn``. top-22 is the number of part-15's top, stopped in its flow.

::

   demod_part-base: exit 1
   demod_top-base: exit 1
   demod_top-eco: exit 0
   demod_top-eco2: exit 0
   demod_part: exit 0
   demod_top: exit 0

The base run of the flow's database failed as designed: capacitance at eight register outputs that drive the
channels (``u_smp_router.bus_i[2]`` 664.7 fF against 600), the fanout of ``load_slew3524/X`` (10 against 8),
a hold miss of 0.017 ns at fast inside ``u_aa_lookup`` and the shift hold of the reference reset synchronizer
(-0.389 ns), which the first round repaired. Unlike top-21, the first round's database passed its base run.

ECO rounds
----------

::

   round 1  [INFO FLW-1142] after: 4.488 to 4.977 ns after the PLL at slow, skew 0.489 ns
            [INFO FLW-1147] 0 clock network pins over a limit left to the tree
            [INFO FLW-1115] 2 nets with the channel rule routed again at the default width, 43 with a tree rule kept
   round 2  [INFO FLW-1142] before: 4.517 to 5.177 ns after the PLL at slow, skew 0.660 ns
            [INFO FLW-1142] after: 4.501 to 5.089 ns after the PLL at slow, skew 0.588 ns
   round 3  [INFO FLW-1104] func on 6_eco_shift.odb at slow: setup 0.218 ns, hold 0.252 ns
            [INFO FLW-1104] func on 6_eco_shift.odb at fast: setup 2.728 ns, hold 0.074 ns

No tree net is over the timer's fanout limit in this layout, so FLW-1147 leaves none to the tree.

Sign-off
--------

::

   SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.218192 ns, hold +0.073662 ns, 367,957 um2 of cells (21,216 placed, 15,195 at synthesis),
1,708,918 um of wire, 186.25 mW and 0.164% of IR drop, no DRC marker, mutants 26 of 30 and 16 of 20 in control
logic, and coverage 98.18% of lines and 97.93% of branches.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (check-timing)
     - pass: func setup +0.121 and hold +0.200 ns at slow, +2.889 and +0.030 ns at fast; shift setup +3.073
       ns at slow and +7.419 ns at fast, hold +0.153 and +0.030 ns; no unconstrained endpoint; forwarded
       budgets met (setup at least +1.314 ns at ``m_axis_tready`` and +1.741 ns at the stream outputs at slow,
       hold at least +0.133 ns at fast at the sample inputs)
   * - views against flat (check-views)
     - pass: largest latency difference +0.024 ns, arrival +0.072 ns, required +0.038 ns at slow; +0.009,
       -0.045 and +0.017 ns at fast
   * - clock insertion and skew, flat (check-clock)
     - pass: 4.543 to 5.060 ns, skew 0.517 ns at slow (top registers 4.860 to 5.052 ns, top memories 4.984
       to 5.025 ns); 2.039 to 2.356 ns, skew 0.317 ns at fast
   * - the partition's tree alone (check-clock-part)
     - pass: 1.872 to 2.260 ns, skew 0.387 ns at slow; 0.818 to 0.994 ns, skew 0.176 ns at fast
   * - utilization
     - pass: top 35.06%, partition 55.73%
   * - reset-X, scan shift of the partition's two chains and of all ten on the routed top, full load
     - pass; full load: 32 pages at the peak, 14 drops as the rule demands, 0 it forbids, 10 packets
       delivered and matched

The command ended at 06:42:06 (2 h 50 min, beside other runs of the project), with every sign-off run and
check at exit 0 but the three base runs, which fail by design. The latest flat sink at slow is 40 ps inside
the 5.1 ns limit, against 106 ps in top-21.

.. list-table:: top-21 and top-23
   :header-rows: 1

   * - Figure
     - top-21
     - top-23
   * - sign-off setup, hold (ns)
     - +0.112, +0.061
     - +0.218, +0.074
   * - flat clock insertion and skew at slow (ns)
     - 4.574 to 4.994, 0.420
     - 4.543 to 5.060, 0.517
   * - flat clock insertion and skew at fast (ns)
     - 2.029 to 2.277, 0.249
     - 2.039 to 2.356, 0.317
   * - cells placed, area (um2)
     - 21,265, 367,307
     - 21,216, 367,957
   * - power (mW), IR drop on VDD
     - 188.29, 0.166%
     - 186.25, 0.164%
