top-24: the top on part-17
==========================

top-24 is the top that ``make signoff NUM_CORES=12`` built in the same clean clone of commit 14d4b8d as
part-17, on part-17's ECO views, without interruption. The top's RTL, constraints and flows are those of
top-23.

::

   demod_part-base: exit 1
   demod_top-base: exit 1
   demod_top-eco: exit 1
   demod_top-eco2: exit 0
   demod_part: exit 0
   demod_top: exit 0

The base run of the flow's database failed as designed: setup -0.077 ns at slow into
``u_aa_lookup.lookup_misses[14]``, three hold misses at fast at the sample inputs (-0.017 ns), the shift hold
of the configuration acknowledge's synchronizer (-0.459 ns), capacitance at a down-bus register
(``u_down_bus.dn_data[11]``, 658.2 fF against 600) and two repeaters driving 10 loads against 8. Unlike
top-23, the first round's database did not pass its base run: setup -0.008 ns into the sample router's
credit count, a shift hold of -0.005 ns at an APB input and the slew at ``u_pkt_buffer.u_pkt0.u_macro/A_REN``
(0.6256 ns against 0.5952), which the second round repaired (setup +0.155 ns, hold +0.065 ns on its base
run).

ECO rounds
----------

::

   round 1  [INFO FLW-1142] after: 4.587 to 5.055 ns after the PLL at slow, skew 0.468 ns
            [INFO FLW-1147] 0 clock network pins over a limit left to the tree
            [INFO FLW-1115] 2 nets with the channel rule routed again at the default width, 40 with a tree rule kept
   round 2  [INFO FLW-1142] before: 4.611 to 5.069 ns after the PLL at slow, skew 0.459 ns
            [INFO FLW-1142] after: 4.500 to 5.055 ns after the PLL at slow, skew 0.556 ns
   round 3  [INFO FLW-1147] 2 clock network pins over a limit left to the tree: clkbuf_6_56_0_clk_core_regs/X clkbuf_6_63_0_clk_core_regs/X
            [INFO FLW-1104] func on 6_eco_shift.odb at slow: setup 0.155 ns, hold 0.237 ns
            [INFO FLW-1104] func on 6_eco_shift.odb at fast: setup 2.484 ns, hold 0.065 ns

Sign-off
--------

::

   SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.155 ns, hold +0.065 ns, 365,723 um2 of cells (21,164 placed, 15,195 at synthesis), 1,653,074 um
of wire, 187.70 mW and 0.165% of IR drop, no DRC marker, mutants 27 of 30 and 16 of 20 in control logic, and
coverage 98.18% of lines and 97.94% of branches. ``rtl_simulation_s`` is 46.6 s, over the 40 s that sign-off
asks the bench to keep to, which it notes.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (check-timing)
     - pass: func setup +0.061 and hold +0.158 ns at slow, +2.485 and +0.064 ns at fast; shift setup +3.619
       and +7.684 ns, hold +0.122 and +0.046 ns; no unconstrained endpoint; forwarded budgets met (setup at
       least +0.334 ns at the stream ready at slow, hold at least +0.091 ns at the sample inputs at fast)
   * - views against flat (check-views)
     - pass at slow and fast
   * - clock insertion and skew, flat (check-clock)
     - **fail**: 4.603 to 5.126 ns, skew 0.523 ns at slow; ``insertion delay 5.126 ns at
       u_core_regs.u_access_req_sync.stage1$_DFF_PN0_/CLK is over 5.1 ns`` (top registers 4.900 to 5.126 ns,
       top memories 5.010 to 5.018 ns, partitions' registers 4.603 to 4.997 ns)
   * - the partition's tree alone (check-clock-part)
     - pass: 1.971 to 2.306 ns, skew 0.335 ns at slow; 0.861 to 1.013 ns, skew 0.151 ns at fast
   * - utilization
     - **fail**: top 34.85%, partition 56.37% (``FAIL: utilization 56.37% is over 56.0%``)
   * - reset-X, scan shift of the partition's two chains
     - pass
   * - full load, scan shift of all ten chains on the routed top
     - pass; full load: 14 drops for want of a free page, 0 the rule forbids, 10 packets delivered and
       matched; every chain as in its chain report

The command ended at 18:07 (2 h 28 min), with every sign-off run at exit 0 but the base runs, which fail by
design, and the two checks above at exit 2.

The second round's balance estimated 5.055 ns for the latest sink at slow, and flat timing on the extracted
routes puts a top register 71 ps later. The partition placed 787 more cells than part-16 (43,319), which takes its
routed utilization 0.37 points over the limit. Both must be mended in the
layout before release 1.4 can be signed off; the RTL and sign-off results above stand.
