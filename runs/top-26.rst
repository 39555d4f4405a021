top-26: the top on part-19, with diodes at its memories and the PLL's straps apart
==================================================================================

top-26 is the top that ``make signoff NUM_CORES=12`` built in the same clean clone of commit fd1cf42 as
part-19, on part-19's ECO views, without interruption. The top's RTL and constraints are those of top-25. Its
flow is top-25's with two changes.

Antenna diodes at the memories. The memories' views carry no metal area of their own pins, which takes up
to two fifths of the antenna limit, so the top's check underrates every net into a memory. Before global
routing (flow/top/pre_global_route.tcl) a diode now goes just outside each memory's edge beside each input
that no tie cell drives, besides the diodes at the partitions' pins and beside the gates that the partitions'
outputs drive. The partitions carry their own diodes at their inputs from part-19.

::

   [INFO FLW-0981] 384 antenna diodes at the partitions' pins and the gates they drive,
     434 at the memories' inputs

The PLL's feed straps. VDDA and VSSA ran on 6 um TopMetal2 straps 10 and 20 um above the PLL, so their edges
stood 4 um apart over their whole run to the west edge, under the 5 um that the kit's rule TM2.bR asks beside
a line wider than 5 um over a run of more than 50 um. VSSA now runs 22 um above the PLL (flow/top/post_pdn.tcl),
6 um from VDDA, and its feed point in the sign-off configuration moves to y = 287.36, written by ``make
top-feeds`` (scripts/feed_points.tcl, which now keeps the tables after ``[power]``).

::

   demod_part-base: exit 1
   demod_top-base: exit 1
   demod_top-eco: exit 1
   demod_top-eco2: exit 0
   demod_part: exit 0
   demod_top: exit 0

The base runs failed as designed. The top's base run missed setup by 0.925 ns at slow into
``u_aa_lookup.lookup_misses[14]``, hold at fast at five sample inputs (-0.020 ns) and in shift at the
synchronizer of ``u_core_regs.access_done`` (-0.674 ns at slow), capacitance at
``u_pkt_buffer.u_pkt0.u_macro/A_DOUT[14]`` (80.57 fF against 64) and slew at three pins (2.578 ns against
2.507). The first round's database met timing (setup +0.323 ns, hold +0.024 ns) but left the slew at
``u_pkt_buffer.u_pkt0.u_macro/A_REN`` at 0.623 ns against 0.5952, a net that now carries a diode beside the
memory pin. The second round repaired it (one slew miss before its repair, none after), and the third found
nothing to repair.

ECO rounds
----------

::

   round 1  [INFO FLW-1142] before: 4.612 to 5.146 ns after the PLL at slow, skew 0.534 ns
            [INFO FLW-1142] early branches raised: 4.409 to 4.789 ns after the PLL at slow, skew 0.380 ns
            [INFO FLW-1144] 108 delay cells swapped, 25 delay cells inserted
            [INFO FLW-1142] after: 4.555 to 5.108 ns after the PLL at slow, skew 0.553 ns
   round 2  [INFO FLW-1142] before: 4.520 to 4.980 ns after the PLL at slow, skew 0.460 ns
            [INFO FLW-1142] early branches raised: 4.399 to 4.806 ns after the PLL at slow, skew 0.407 ns
            [INFO FLW-1144] 103 delay cells swapped, 36 delay cells inserted
            [INFO FLW-1142] after: 4.415 to 4.819 ns after the PLL at slow, skew 0.403 ns
   round 3  [INFO FLW-1104] func before the repair at slow: setup 0.266 ns, hold 0.243 ns
            [INFO FLW-1104] func before the repair at fast: setup 2.677 ns, hold 0.058 ns
            [INFO FLW-1104] shift after the repair at fast: setup 8.110 ns, hold 0.058 ns

Sign-off
--------

::

   SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: top-25 and top-26
   :header-rows: 1

   * - Figure
     - top-25
     - top-26
   * - setup, hold (ns)
     - +0.204, +0.052
     - +0.266, +0.058
   * - cells at synthesis, placed, area (um2)
     - 15,195, 21,149, 365,337
     - 15,195, 21,648, 368,771
   * - routed utilization (project's check)
     - 34.81%
     - 35.14%
   * - wire (um)
     - 1,665,933
     - 1,661,135
   * - power at typ (mW), IR drop
     - 187.23, 0.165%
     - 187.26, 0.165%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines and branches
     - 98.18%, 97.94%
     - 98.18%, 97.94%

No DRC marker. ``rtl_simulation_s`` is 25.1 s (42.8 s in top-25, on the same testbench and RTL; the figure
follows the machine's load).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (check-timing)
     - pass: func setup +0.140 and hold +0.243 ns at slow, +2.625 and +0.058 ns at fast; shift setup +3.636
       and +7.687 ns, hold +0.243 and +0.058 ns; no unconstrained endpoint; forwarded budgets met (setup at
       least +0.529 ns at the stream ready at slow, hold at least +0.138 ns at the sample inputs at fast)
   * - views against flat (check-views)
     - pass: at slow latency +0.026 ns, arrival +0.075 ns, required +0.043 ns at most; at fast +0.008,
       -0.041 and +0.016 ns
   * - clock insertion and skew, flat (check-clock)
     - pass: 4.430 to 4.806 ns, skew 0.376 ns at slow (top registers 4.495 to 4.735 ns, top memories 4.636 to
       4.693 ns, partitions' registers 4.430 to 4.806 ns, the latest at ``u_part1/u_ctrl/crc_high[6]``); 1.979
       to 2.203 ns, skew 0.224 ns at fast
   * - the partition's tree alone (check-clock-part)
     - pass: 1.987 to 2.321 ns, skew 0.334 ns at slow; 0.858 to 1.018 ns, skew 0.160 ns at fast
   * - utilization (check-utilization)
     - pass: top 35.14%, partition 55.84%
   * - reset-X, scan shift of the partition's two chains
     - pass
   * - full load, scan shift of all ten chains on the routed top
     - pass; full load: 14 drops for want of a free page, 0 the rule forbids, 10 packets delivered and
       matched; chains of 1,989 (eight), 1,482 and 1,468 flip-flops, every bit as in the chain reports

The command ended at 01:01 (2 h 20 min), with every sign-off run and project check at exit 0 but the base
runs, which fail by design, and the first ECO round's run, whose slew miss the second round repaired.

Hand-off and budgets
--------------------

In the same clone after the command, ``make handoff PART_FINAL_VARIANT=eco TOP_FINAL_VARIANT=eco3
HANDOFF_RUN=top-26 HANDOFF_THREADS=3`` wrote 30 files (ended at 01:23) with every read-back passing. The
consuming session of the top's Liberty gave each interface group the slack of flat timing to the printed
0.001 ns at slow and fast (least setup +0.529 ns at the stream ready at slow, least hold +0.138 ns at the
sample inputs at fast). The manifest marks the clone dirty, because ``make signoff`` had written
runs/signoff.csv and ``make budgets`` the integration notes' tables. ``make budgets`` with ``PART_FINAL`` and
``TOP_FINAL`` at the ECO databases found positive setup and hold slack for every port group at every
placement, alone, on the views and flat, the least +0.100 ns (hold of the correction group alone at fast).

Layout checks outside sign-off
------------------------------

After the command, two checks that ``signoff`` does not make were run by hand on the top's GDS
(build/top/results/ihp-sg13g2/demod_top/eco3/6_final.gds).

The kit's TopMetal2 table (``run_drc.py --table=topmetal2``, recommended rules included) ran in 55 s and
found no marker, TM2.bR included.

The kit's antenna deck, changed so that a diode or a driver counts only from the metal that joins it, ran in
KLayout on four threads in 22 minutes and found one net over the ratio in each north partition, 20 markers
in all (Ant.b at Metal3 to TopMetal2):

::

   u_part2/smp_q[2], u_part3/smp_q[2]   gates of hold16936   m3_ratio 580.0   sum to Metal3 585.2 (limit 200)

Inside the partition the router joined the port's pin to ``hold16936`` on Metal2 and Metal3, but the two
diodes of the net only on Metal4 and Metal5: the legalizer had placed them 26 and 30 um from the pin. The
top's Metal3 wire in the horizontal channel reaches the pin's Metal2 stub, so at the Metal3 step the gate
sees that wire with no diode. The same deck found no net over the ratio on part-19's GDS alone.
