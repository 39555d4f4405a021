top-15: the closing make signoff, the top signed off
====================================================

top-15 is the top of ``make signoff NUM_CORES=8`` in a clean clone of commit 0d71dc1, with an empty build
folder (part-09 is its partition). It ran the flows of top-14 with the top's ECO in two rounds, hold repair
at the forwarded clocks' output ports in sessions of one corner, and delay cells on endpoints whose hold
paths cross nets that the ECO estimates (runs/top-14 gives the causes). The top's flow before the ECO
repeats top-14's to the last digit, since nothing ahead of the ECO changed and the thread count is the same.

Stage times: synthesis to global placement 1.5 min, tree 4 min, global route with its repair 21 min,
detailed route 9.5 min (7,872 violations after the first pass, none after the last), 37 min to GDS. The
ECO's first round took 10 min, the sign-off run of its database 1 min, and the second round 8 min.

ECO, round by round
-------------------

.. list-table:: Sign-off's figures at each step (``--only parasitics,slack,electrical`` but for the last)
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Hold, shift, fast (ns)
     - Electrical
   * - flow's GDS (base)
     - -0.13168, 4 endpoints
     - -0.12067, 14 endpoints
     - 8 pins over load, 1 over fanout
   * - first round (eco)
     - met
     - -0.034949, 3 endpoints (``s_apb_paddr[2]`` into ``u_apb_regs.word_q[0]``)
     - met
   * - second round (eco2), full sign-off
     - +0.174599
     - +0.022784
     - met

Before it repaired, the first round read the same figures as sign-off, and on its estimate it left shift hold
+0.023 ns at fast. Its delay cells on estimated nets went to 9 endpoints, and its forwarded session put 120
delay cells ahead of 39 output ports:

::

   [INFO FLW-1130] round 1: 9 endpoints on estimated nets under the margin of 0.2 ns, 9 delay cells in all
   [INFO FLW-1122] forwarded stream_outputs against stream_clk before the repair at fast: setup 3.600 ns, hold -0.361 ns
   [INFO FLW-1126] round 5: 0 output ports under the margin of 0.15 ns, 120 delay cells in all
   [INFO FLW-1122] forwarded stream_outputs against stream_clk after the repair at fast: setup 3.087 ns, hold 0.159 ns

Its route of 316 nets ended with no violation. Sign-off still found three shift hold misses at fast, on
the nets from the APB inputs that the first round had not changed, as the scratch copy of top-14 had
shown. The second round repaired them against sign-off's parasitics of the first round's database:

::

   [INFO FLW-1104] shift before the repair at fast: setup 7.736 ns, hold -0.033 ns
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-1104] shift after the repair at fast: setup 7.736 ns, hold 0.023 ns
   [INFO FLW-1126] round 1: 2 output ports under the margin of 0.15 ns, 2 delay cells in all

and routed 23 nets with no violation.

Sign-off
--------

``signoff run signoff/demod_top.toml -D variant=eco2 --record``:

::

   SIGNOFF PASS demod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-14 (first round)
     - top-15 (second round)
   * - setup, functional, slow (ns)
     - +0.027963
     - +0.174599
   * - hold, functional, fast (ns)
     - +0.022787
     - +0.022788
   * - hold, shift, slow / typ / fast (ns)
     - -0.019218 / -0.043076 / -0.05659
     - +0.19111 / +0.070282 / +0.022784
   * - DRC markers, main rules
     - 0
     - 0
   * - IR drop
     - 0.166%
     - 0.166%
   * - power, typ, workload (mW)
     - 188.09
     - 188.09
   * - cell area (um2), placed cells
     - 364,725, 21,037
     - 366,697, 21,186
   * - verdict
     - FAIL (slack open, three stale pending rows)
     - PASS

lvs, gatesim (24 of 24), equiv, mutants (26 of 30, 17 of 20 in control logic), coverage (98.28% of lines,
97.81% of branches), levels and goals passed too. signoff/pending holds no row of either level. The
figures went to runs/signoff.csv.

The project's checks
--------------------

The checks ran on the second round's database in ``make signoff``, which took 2 h 6 min in all (17:08 to
19:14) and exited 1 because check-clock and check-views failed. All other stages exited 0 except the three
first sign-off runs that feed the ECOs, whose misses the ECOs repair.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing (check-timing)
     - pass
     - functional setup +0.112 ns and hold +0.191 ns at slow, +2.637 and +0.023 ns at fast; shift setup
       +3.663 and +7.713 ns, hold +0.191 and +0.023 ns; forwarded clocks in the table below
   * - clock insertion and skew, flat (check-clock)
     - FAIL
     - slow: insertion 4.484 to 5.392 ns (limit 5.1), skew 0.907 ns (limit 0.8); fast: 2.042 to 2.448 ns,
       skew 0.406 ns
   * - partition's tree alone (check-clock-part)
     - pass
     -
   * - views against flat (check-views)
     - FAIL
     - largest at slow: latency +0.094 ns (limit 0.05), arrival +0.188 ns, required +0.580 ns (limit 0.10);
       at fast: latency -0.045 ns, arrival +0.063 ns, required +0.208 ns
   * - utilization (check-utilization)
     - pass
     - top 34.94%
   * - four-state reset simulation (check-reset-x)
     - pass
     -
   * - scan shift, every chain (check-scan)
     - pass
     - the partition's two chains alone, then all ten on the routed top with the routed partition in its
       four places, each at the length of its chain report (1,986 and 1,985 in each partition, 1,482 and
       1,468 at the top), every bit compared

.. list-table:: Forwarded clocks, flat
   :header-rows: 1

   * - Group
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``smp_*`` against ``sample_clk``
     - +2.008
     - +0.632
     - +3.742
     - +0.192
   * - ``smp_ready``
     - +3.000
     - +0.610
     - +4.073
     - +0.183
   * - ``m_axis_*`` outputs against ``stream_clk``
     - +1.940
     - +0.438
     - +3.093
     - +0.158
   * - ``m_axis_tready``
     - +0.258
     - +1.054
     - +2.438
     - +0.371

The clock figures equal top-14's within 3 ps, since no ECO touches the clock tree. The misses stand as top-14
describes them. The tree was balanced to 4.857 ns at slow on the tree stage's estimate, and the clock paths to
the partitions carry about 1.2 ns of delay cells and reach the partitions' pins 0.5 ns later than the balance
expected. A session on top-14's database that removed the 0.396 ns delay cell at the root of the partitions'
branch (clock_delay_775914) moved the partitions' pins 0.234 ns earlier at slow and 0.041 ns at fast, on the
estimate of the merged net, with the worst setup and hold of either corner unchanged. That is short of the
0.29 ns that insertion needs, and no run has built it.
