top-21: the top of release 1.2's closing run
============================================

top-21 is the top that ``make signoff NUM_CORES=8`` built in a clean clone of commit 4e0d732 (top-20's
commit with the ECO's clock network fix, FLW-1147), with the locked limits beside it and an empty build
folder, on part-14's views. The command ran uninterrupted from 12:16:36 to 14:11:25 (1 h 55 min) on this
machine and exited 0:

::

   demod_part-base: exit 1
   demod_top-base: exit 1
   demod_top-eco: exit 1
   demod_top-eco2: exit 0
   demod_part: exit 0
   demod_top: exit 0
   check-timing: exit 0
   check-views: exit 0
   check-clock: exit 0
   check-clock-part: exit 0
   check-utilization: exit 0
   check-reset-x: exit 0
   check-scan: exit 0
   check-load: exit 0
   check-scan-top: exit 0

The base runs (``-base`` and the first two rounds') are sign-off's parasitics, slack and electrical checks of
the database before each ECO round, and fail by design where the next round repairs.

ECO rounds
----------

The flow and the first round repeat top-20 to the digit. The second round's ECO now leaves the two tree nets
that the timer counts over its fanout limit to the tree:

::

   [INFO FLW-1142] after: 4.505 to 4.960 ns after the PLL at slow, skew 0.454 ns
   [INFO FLW-1147] 2 clock network pins over a limit left to the tree: clkbuf_6_17_0_clk_core_regs/X clkbuf_6_19_0_clk_core_regs/X
   [INFO FLW-1115] 0 nets with the channel rule routed again at the default width, 48 with a tree rule kept

Sign-off of the first round's database failed on one shift hold item (-0.022044 ns at ``s_apb_paddr[8]``);
of the second's, its three checks passed (setup +0.11175 ns, hold +0.035804 ns); sign-off counts the two
nets at 7 and 6 pins against 8 in every round.

Sign-off
--------

::

   SIGNOFF PASS demod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

with setup +0.111523 ns (``u_pkt_buffer.picked_part[0]`` to ``may_walk``), hold +0.060893 ns (shift, fast),
367,307 um2 of cells (21,265 placed), 1,696,773 um of wire, 188.29 mW and 0.166% of IR drop on VDD
(14:01:10). The worst macro output is ``u_aa1/A_DOUT[23]`` at 58.61 fF against 64 fF, and the worst slew
``u_pkt1/A_REN`` at 0.5222 ns against 0.5952 ns.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (check-timing)
     - pass: func setup +0.112 and hold +0.161 ns at slow, +2.469 and +0.059 ns at fast; shift setup +3.562
       ns at slow and +7.687 ns at fast, hold +0.161 and +0.059 ns; no unconstrained endpoint; forwarded
       budgets met (setup at least +0.191 ns at slow at ``m_axis_tready``, hold at least +0.174 ns at fast at
       the sample inputs)
   * - views against flat (check-views)
     - pass: largest latency difference +0.028 ns, arrival +0.074 ns, required +0.046 ns at slow; +0.012,
       -0.046 and +0.016 ns at fast; ``up_credit`` required within 0.034 ns at every placement
   * - clock insertion and skew, flat (check-clock)
     - pass: 4.574 to 4.994 ns, skew 0.420 ns at slow (top registers 4.773 to 4.967 ns, top memories 4.877
       to 4.906 ns); 2.029 to 2.277 ns, skew 0.249 ns at fast
   * - the partition's tree alone (check-clock-part)
     - pass, as part-14
   * - utilization
     - pass: top 35.00%, partition 55.16%
   * - reset-X, scan shift of the partition's two chains and of all ten on the routed top, full load
     - pass; full load: 32 pages at the peak, 14 drops as the rule demands, 0 it forbids, 10 packets
       delivered and matched

.. list-table:: Before and after the clock network fix (flat, slow_1p08V_125C)
   :header-rows: 1

   * - Figure
     - top-20
     - top-21
   * - insertion
     - 4.574 to 5.641 ns (fail)
     - 4.574 to 4.994 ns
   * - skew
     - 1.067 ns (fail)
     - 0.420 ns
   * - top registers
     - 4.772 to 5.641 ns
     - 4.773 to 4.967 ns
   * - sign-off setup and hold
     - +0.111022 and +0.058079 ns
     - +0.111523 and +0.060893 ns
