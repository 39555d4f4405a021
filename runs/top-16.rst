top-16: the core tree balanced on sign-off's extraction
=======================================================

top-16 is the top of ``make signoff NUM_CORES=8`` in a clean clone of commit 1985401, with an empty build
folder (part-10 is its partition). It differs from top-15 in two places. Each ECO round now starts with a
session that balances the core tree on sign-off's parasitics at slow (flow/top/eco_clock.tcl), and the
partition's views take their setup arcs at the transition that the top puts on the data pins (flow/views.tcl).
The top's flow before the ECO repeats top-15's to the last digit (tree balanced to 4.857 ns, then to
5.256 ns on the global routes, the base sign-off's setup -0.131685 ns and shift hold -0.220834 ns), since
the views' setup arcs moved no repair.

Stage times: tree 4.4 min, global route with its repair 24.7 min, detailed route 11 min. ``make signoff``
took 2 h 17 min in all (21:26 to 23:43).

Cause of the clock miss
-----------------------

Two sessions on top-15's databases located the miss. The first loaded the global route's database
(5_1_grt.odb, after the flow's second balance) with ``estimate_parasitics -global_routing`` and grouped the
core tree's sinks as the flat check does, each partition at its pin's arrival plus its slow view's latency
(2.088 ns). The second timed all clock buffers of the top on the routed netlist with the flow's extraction
(``make check-clock``'s inputs) and compared each cell's delay and the wire delay behind it.

.. list-table:: Latest sink after the PLL at slow, global route's estimate against flat timing of top-15
   :header-rows: 1

   * - Group
     - Global route (ns)
     - Flat, routed (ns)
   * - top registers
     - 5.104 to 5.299
     - 4.484 to 5.068
   * - ``u_part0``
     - 5.323
     - 5.259
   * - ``u_part1``
     - 5.191
     - 5.137
   * - ``u_part2``
     - 5.316
     - 5.392
   * - ``u_part3``
     - 5.223
     - 5.160

The partitions came out within 0.08 ns of the estimate, but the top's registers 0.23 to 0.62 ns earlier.
The largest single difference is one net:

::

  clkbuf_6_16_0_clk_core_regs  global route: cell 0.144, wire 0.459 ns   routed: cell 0.128, wire 0.142 ns
  clkbuf_leaf_0..4_clk_core_regs  global route: cell 0.346 to 0.350 ns  routed: cell 0.218 to 0.222 ns
  clknet_6_16_0_clk_core_regs  global route: wire 0.3281 pF, guides on Metal3 from x = 367 to 1,325 um
                               at y = 7 to 14 um      routed (6_final.spef): 0.1642 pF

Global routing took this net of five leaf buffers round the strip's south edge, about 1,400 um, where the
detailed router needed about 900 um. The 40 registers behind it (``u_aa_lookup``'s read registers among them)
arrive 0.46 ns before the estimate and set the earliest sink, 4.484 ns. The flow's balance on the global
routes saw all sinks late against its target and could only add delay. It therefore balanced to 5.256 ns
(FLW-1002), above the tree stage's 4.857 ns, while the delay cells that the tree stage had sized on placement
stayed on the partitions' branches (1.33 ns on ``u_part2``'s path). Both the insertion and the skew follow
from balancing on estimates that the detailed routes do not keep.

The views' single latency is a second, smaller error. The partitions' clock pins see 0.086, 0.087, 0.455
and 0.222 ns of transition at slow, and flat timing gives their latest registers 0.015, 0.019, 0.161 and
0.088 ns after pin arrival plus view latency, about 0.39 ns for each ns of transition.

The fix
-------

Both balances stay as they were, and each ECO round first rebalances the routed tree on sign-off's
extraction. A delay cell whose latest sink comes after the target (4.95 ns, ``ECO_CLOCK_TARGET``) is swapped
for a faster one from the root down, and a subtree whose latest sink comes more than 0.06 ns before it
gets a slower cell or new ones beside its root cell. A swap keeps its nets and so stays on the extraction,
while a new cell's nets are estimated from placement until the next round. The forwarded clocks' delay
cells are swapped back to the core registers' mean. A partition counts at its pin's arrival plus its view's
latency plus 0.39 ns for each ns of transition over 0.045 ns, which on top-15's routed database gave
5.391 ns for the latest sink against flat timing's 5.392 ns.

.. list-table:: The tree session of each round, sinks after the PLL at slow (FLW-1142)
   :header-rows: 1

   * - Round
     - Before (ns)
     - Balanced (ns)
     - After legalisation (ns)
     - Cells
   * - first (eco), on the flow's database
     - 4.477 to 5.393, skew 0.916
     - 4.537 to 4.947, skew 0.410
     - 4.537 to 5.048, skew 0.511
     - 125 swaps, 25 new
   * - second (eco2), on the first round's routes
     - 4.550 to 5.084, skew 0.534
     - 4.551 to 4.953, skew 0.402
     - 4.551 to 4.953, skew 0.402
     - 119 swaps, 25 new

The first round's "after" figure is high because the legalised cells' nets are on estimates. The second
round's "before", on the extraction of the first round's routes, shows that the routed tree kept the
balance within 0.14 ns.

The timing repairs of the first round then started from setup -0.215 ns at slow and shift hold -0.049 ns at
fast, against -0.132 ns and -0.121 ns on top-15's first round, and ended at +0.171 ns and +0.052 ns. The
forwarded session put 96 delay cells ahead of 38 output ports (120 ahead of 39 in top-15):

::

   [INFO FLW-1122] forwarded stream_outputs against stream_clk before the repair at fast: setup 3.484 ns, hold -0.194 ns
   [INFO FLW-1126] round 4: 0 output ports under the margin of 0.15 ns, 96 delay cells in all

The first round routed 314 nets and the second 89, each with no violation after the last pass. Sign-off of the
first round's database (``--only parasitics,slack,electrical``) met setup (+0.163075 ns), hold (+0.05242 ns)
and all electrical limits, and the second round therefore started with no miss.

Sign-off
--------

``signoff run signoff/demod_top.toml -D variant=eco2 --record``:

::

   SIGNOFF PASS demod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-15
     - top-16
   * - setup, functional, slow (ns)
     - +0.174599
     - +0.145486
   * - hold, worst (ns)
     - +0.022784 (shift, fast)
     - +0.042504 (shift, fast)
   * - DRC markers, main rules
     - 0
     - 0
   * - IR drop
     - 0.166%
     - 0.166%
   * - power, typ, workload (mW)
     - 188.09
     - 188.26
   * - cell area (um2), placed cells
     - 366,697, 21,186
     - 366,482, 21,182
   * - verdict
     - PASS
     - PASS

lvs, gatesim, equiv, mutants (26 of 30, 17 of 20 in control logic), coverage (98.28% of lines, 97.81% of
branches), levels and goals passed too. The figures went to runs/signoff.csv.

The project's checks
--------------------

``make signoff`` exited 1 because check-views failed. All other stages exited 0 except the first sign-off runs
of the flow's databases (``demod_part-base``, ``demod_top-base``), whose misses the ECOs repair.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing (check-timing)
     - pass
     - functional setup +0.112 ns and hold +0.207 ns at slow, +2.751 and +0.043 ns at fast; shift setup
       +3.646 and +7.708 ns, hold +0.202 and +0.025 ns; forwarded clocks in the table below
   * - clock insertion and skew, flat (check-clock)
     - pass
     - slow: insertion 4.526 to 4.968 ns (limit 5.1), skew 0.442 ns (limit 0.8); fast: 2.020 to 2.261 ns,
       skew 0.240 ns
   * - partition's tree alone (check-clock-part)
     - pass
     -
   * - views against flat (check-views)
     - FAIL
     - largest at slow: latency +0.094 ns (limit 0.05), arrival +0.190 ns, required +0.367 ns (limit 0.10);
       at fast: latency -0.044 ns, arrival +0.063 ns, required +0.150 ns
   * - utilization (check-utilization)
     - pass
     - top 34.92%, partition 55.16%
   * - four-state reset simulation (check-reset-x)
     - pass
     -
   * - scan shift, every chain (check-scan)
     - pass
     - the partition's two chains alone, then all ten on the routed top (1,986 and 1,985 in each partition,
       1,482 and 1,468 at the top), every bit compared

.. list-table:: Clock tree, flat, slow (check-clock)
   :header-rows: 1

   * - Group
     - top-15 (ns)
     - top-16 (ns)
   * - top registers
     - 4.484 to 5.068
     - 4.784 to 4.968
   * - top memories
     - 4.872 to 4.967
     - 4.892 to 4.928
   * - ``u_part0`` registers
     - 4.915 to 5.259
     - 4.526 to 4.870
   * - ``u_part1`` registers
     - 4.791 to 5.137
     - 4.576 to 4.922
   * - ``u_part2`` registers
     - 5.056 to 5.392
     - 4.601 to 4.937
   * - ``u_part3`` registers
     - 4.819 to 5.160
     - 4.578 to 4.918
   * - insertion, skew
     - 4.484 to 5.392, 0.907
     - 4.526 to 4.968, 0.442

.. list-table:: Forwarded clocks, flat
   :header-rows: 1

   * - Group
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``smp_*`` against ``sample_clk``
     - +2.169
     - +0.556
     - +3.794
     - +0.160
   * - ``smp_ready``
     - +2.958
     - +0.644
     - +4.056
     - +0.197
   * - ``m_axis_*`` outputs against ``stream_clk``
     - +1.870
     - +0.599
     - +3.050
     - +0.211
   * - ``m_axis_tready``
     - +0.773
     - +0.762
     - +2.658
     - +0.241

Views against flat timing
-------------------------

The views' setup arcs now take the data pins' median transition of top-15 (0.48, 0.29 and 0.20 ns at
slow, typ and fast) in place of the 0.03 ns of the constraints' buffer, which was up to 0.21 ns optimistic
at slow. The largest required difference fell from +0.580 to +0.367 ns at slow and from +0.208 to +0.150 ns
at fast, and the check still fails. Three causes remain, each measured on top-15's databases:

- OpenSTA's ``write_timing_model`` sets the level's derates aside (a view written with them is byte for byte
  the one written without), and the top's derates reach only the view's delay arcs. The setup and hold arcs
  therefore lack the 5% on the partition's tree and input paths, about 0.15 ns each at slow.
- The four placements see different transitions on the same pin (a median spread of 0.11 ns at slow on one
  pin, 0.32 ns at most), so no single view meets 0.10 ns at all four.
- The view's latency is taken at 0.259 ns of clock transition at slow, while the four clock pins see 0.086,
  0.087, 0.455 and 0.222 ns, and the one latency therefore lies +0.094 ns from the flat one at ``u_part0`` and
  -0.054 ns at ``u_part2`` (top-15 figures, unchanged in top-16).

Flat timing, which reads the routed partition itself, passes, and the views' timing at the top is what
sign-off reads. The miss stays in signoff/pending.
