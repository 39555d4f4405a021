top-25: the top on part-18
==========================

top-25 is the top that ``make signoff NUM_CORES=12`` built in the same clean clone of commit fadcd73 as part-18,
on part-18's ECO views, without interruption. The top's RTL and constraints are those of top-24. Its flow is
top-24's with one change: the tree session at the start of the first two ECO rounds (flow/top/eco_clock.tcl)
aims the latest sink at 4.80 ns in place of 4.95 ns.

In top-24 that session's second round estimated 4.962 ns for the latest sink after raising the early
branches, 5.055 ns once its new delay cells were placed and their nets estimated, and flat timing on the
extracted routes read 5.126 ns at ``u_core_regs.u_access_req_sync.stage1``, 0.164 ns past the 4.95 ns target
and 26 ps over the limit of 5.1 ns. Run again on top-24's first-round database and its extraction, the same
session gave 4.936 ns after placement with a target of 4.85 ns, and 4.905 ns with 4.80 ns.

::

   demod_part-base: exit 0
   demod_top-base: exit 1
   demod_top-eco: exit 0
   demod_top-eco2: exit 1
   demod_part: exit 0
   demod_top: exit 0

The base run of the flow's database failed as designed: setup -0.287 ns at slow into
``u_aa_lookup.lookup_misses[14]``, seven hold misses at fast at the sample inputs (-0.028 ns), the shift hold
of the configuration acknowledge's synchronizer (-0.454 ns), the slew at ``u_pkt_buffer.u_pkt0.u_macro/A_REN``
(0.6054 ns against 0.5952), capacitance at down-bus registers (``u_down_bus.dn_data[4]``, 643.3 fF against 600)
and two repeaters driving 10 loads against 8. The first round's database passed its base run (setup +0.240 ns,
hold +0.012 ns). The second round's missed one hold path at fast by 0.008 ns
(``u_core_regs.access_rdata[21]`` to ``u_apb_regs.prdata[21]``), which the third round repaired.

ECO rounds
----------

::

   round 1  [INFO FLW-1142] before: 4.440 to 4.939 ns after the PLL at slow, skew 0.499 ns
            [INFO FLW-1142] late branches trimmed: 4.171 to 4.762 ns after the PLL at slow, skew 0.591 ns
            [INFO FLW-1142] early branches raised: 4.422 to 4.857 ns after the PLL at slow, skew 0.436 ns
            [INFO FLW-1144] 92 delay cells swapped, 33 delay cells inserted
            [INFO FLW-1142] after: 4.439 to 4.978 ns after the PLL at slow, skew 0.539 ns
   round 2  [INFO FLW-1142] before: 4.519 to 5.049 ns after the PLL at slow, skew 0.530 ns
            [INFO FLW-1142] late branches trimmed: 4.201 to 4.787 ns after the PLL at slow, skew 0.586 ns
            [INFO FLW-1142] early branches raised: 4.399 to 4.807 ns after the PLL at slow, skew 0.408 ns
            [INFO FLW-1144] 120 delay cells swapped, 48 delay cells inserted
            [INFO FLW-1142] after: 4.399 to 4.869 ns after the PLL at slow, skew 0.470 ns
   round 3  [INFO FLW-1104] func on 6_eco_shift.odb at slow: setup 0.204 ns, hold 0.241 ns
            [INFO FLW-1104] func on 6_eco_shift.odb at fast: setup 2.708 ns, hold 0.056 ns
            [INFO FLW-1104] shift before the repair at fast: setup 8.116 ns, hold -0.008 ns
            [INFO FLW-1104] shift after the repair at fast: setup 8.116 ns, hold 0.052 ns

Placement of the new delay cells again took the latest sink past the session's own estimate (by 0.062 ns in
the second round), and the routes took it 0.039 ns further, to 4.908 ns in flat timing.

Sign-off
--------

::

   SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.204 ns, hold +0.052 ns, 365,337 um2 of cells (21,149 placed, 15,195 at synthesis), 1,665,933 um
of wire, 187.23 mW and 0.165% of IR drop, no DRC marker, mutants 27 of 30 and 16 of 20 in control logic, and
coverage 98.18% of lines and 97.94% of branches. ``rtl_simulation_s`` is 42.8 s, over the 40 s that sign-off
asks the bench to keep to, which it notes.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (check-timing)
     - pass: func setup +0.073 and hold +0.240 ns at slow, +2.649 and +0.056 ns at fast; shift setup +3.764
       and +7.716 ns, hold +0.189 and +0.052 ns; no unconstrained endpoint; forwarded budgets met (setup at
       least +0.549 ns at the stream ready at slow, hold at least +0.148 ns at the stream outputs at fast)
   * - views against flat (check-views)
     - pass: at slow latency +0.027 ns, arrival +0.075 ns, required +0.033 ns at most; at fast +0.008,
       -0.043 and +0.015 ns
   * - clock insertion and skew, flat (check-clock)
     - pass: 4.367 to 4.908 ns, skew 0.540 ns at slow (top registers 4.619 to 4.804 ns, top memories 4.623 to
       4.724 ns, partitions' registers 4.367 to 4.908 ns, the latest at ``u_part3/u_ctrl/crc_high[6]``); 1.955
       to 2.274 ns, skew 0.319 ns at fast
   * - the partition's tree alone (check-clock-part)
     - pass: 1.991 to 2.324 ns, skew 0.333 ns at slow; 0.862 to 1.019 ns, skew 0.157 ns at fast
   * - utilization (check-utilization)
     - pass: top 34.81%, partition 55.60%
   * - reset-X, scan shift of the partition's two chains
     - pass
   * - full load, scan shift of all ten chains on the routed top
     - pass; full load: 14 drops for want of a free page, 0 the rule forbids, 10 packets delivered and
       matched; chains of 1,989 (eight), 1,482 and 1,468 flip-flops, every bit as in the chain reports

The command ended at 23:13 (2 h 32 min), with every sign-off run and project check at exit 0 but the base
runs, which fail by design.

Hand-off and budgets
--------------------

In the same clone after the command, ``make handoff PART_FINAL_VARIANT=eco TOP_FINAL_VARIANT=eco3
HANDOFF_RUN=top-25 HANDOFF_THREADS=3`` wrote 30 files (ended at 23:44) with every read-back passing; the
consuming session of the top's Liberty gave each interface group the slack of flat timing to the printed
0.001 ns at slow and fast (least setup +0.549 ns at the stream ready at slow, least hold +0.148 ns at the
stream outputs at fast), and the top's Liberty leaves 23 signal ports without an arc, as in release-04. The
manifest marks the clone dirty: ``make signoff`` had written runs/signoff.csv and ``make budgets`` the
integration notes' tables. ``make budgets`` with ``PART_FINAL`` and ``TOP_FINAL`` at the ECO databases found
positive setup and hold slack for every port group at every placement, alone, on the views and flat, the least
+0.110 ns (hold of the correction group alone at fast).
