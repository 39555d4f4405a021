top-20: the top of the clean run of commit c96f786
===================================================

top-20 is the top that ``make signoff NUM_CORES=8`` built in a clean clone of commit c96f786 (the fixes of
commit 0bc54fb: macro outputs near their capacitance limit get a buffer, the ECO's routing takes only the
channel rule off, the views' data grid reaches 3.0 ns at slow), with the locked limits beside it and an
empty build folder, on part-13's views. The whole command ran uninterrupted from 10:34:51 to 12:24:55
(1 h 50 min) and exited 2, since one project check failed.

Flow and ECO rounds
-------------------

The flow's database was routed at 11:26. Its base sign-off run failed as expected before the ECO (setup
-0.42198 ns, shift hold -0.42069 ns, nine capacitance items). The three ECO rounds gave

::

   [INFO FLW-1142] before: 4.535 to 5.134 ns after the PLL at slow, skew 0.599 ns
   [INFO FLW-1142] after: 4.530 to 5.071 ns after the PLL at slow, skew 0.542 ns
   [INFO FLW-1119] 3 macro outputs at 0.95 of their capacitance limit or more buffered: {u_pkt_buffer.u_pkt0.u_macro/A_DOUT[16]} {u_pkt_buffer.u_pkt0.u_macro/A_DOUT[18]} {u_pkt_buffer.u_pkt0.u_macro/A_DOUT[20]}
   [INFO FLW-1115] 2 nets with the channel rule routed again at the default width, 46 with a tree rule kept
   (second round)
   [INFO FLW-1142] after: 4.505 to 4.960 ns after the PLL at slow, skew 0.454 ns
   [INFO FLW-1115] 0 nets with the channel rule routed again at the default width, 48 with a tree rule kept

Sign-off of the first round's database failed on one shift hold item (-0.022044 ns at ``s_apb_paddr[8]``),
and of the second's on one slew item (``u_aa0/A_DIN[57]``, 0.6231 ns against 0.5952 ns), both of which the
next round repaired.

Sign-off
--------

::

   SIGNOFF PASS demod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

with setup +0.111022 ns, hold +0.058079 ns, 368,115 um2 of cells (21,317 placed), 1,708,496 um of wire,
188.34 mW and 0.166% of IR drop on VDD (12:14:44). The SRAM output that failed top-18 is buffered; the
worst macro output is ``u_aa1/A_DOUT[23]`` at 58.62 fF in the first round's sign-off.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (check-timing)
     - pass: func setup +0.111 and hold +0.162 ns at slow, +2.467 and +0.058 ns at fast; shift setup +3.562
       ns at slow and +7.687 ns at fast, hold +0.162 and +0.058 ns; no unconstrained endpoint
   * - views against flat (check-views)
     - pass: largest latency difference +0.028 ns, arrival +0.074 ns, required +0.046 ns at slow; +0.012,
       -0.046 and +0.016 ns at fast; ``u_part3/up_credit`` required +0.004 ns at slow
   * - clock insertion and skew, flat (check-clock)
     - fail at slow: 4.574 to 5.641 ns, skew 1.067 ns (top registers 4.772 to 5.641 ns, top memories 4.876 to
       5.536 ns, partitions' registers 4.574 to 4.995 ns); pass at fast: 2.029 to 2.427 ns, skew 0.398 ns
   * - the partition's tree alone (check-clock-part)
     - pass: 2.010 to 2.346 ns, skew 0.336 ns at slow; 0.881 to 1.031 ns, 0.150 ns at fast
   * - utilization
     - pass: top 35.08%, partition 55.16%
   * - reset-X, scan shift of the partition's and the top's chains, full load
     - pass; full load: 32 pages at the peak, 14 drops as the rule demands, 0 it forbids, 10 packets
       delivered and matched

The clock miss
--------------

Every other result of the run passes, so the release turns on this one. The latest sinks are the address
lookup's read registers ``u_aa_lookup.u_aa0.rdata[*]`` at 5.641 ns. Their clock path, traced flat at slow on
the second round's database (where they already stood at 5.419 ns, skew 0.845 ns), runs from
``clkbuf_6_17_0_clk_core_regs`` through three ``sg13g2_buf_4`` (``eco_buf_06124``, ``eco_buf_06109`` and
``eco_buf_16125``, 0.52 ns together) before the balance's delay cells and the leaf buffer. The second
round's ECO had put them there: its list of misses held

::

   Pin                                   Limit Fanout  Slack
   clkbuf_6_17_0_clk_core_regs/X             8     32    -24 (VIOLATED)
   clkbuf_6_19_0_clk_core_regs/X             8     11     -3 (VIOLATED)

and the ECO's fanout repair split the net by placing a buffer before the farther half of its loads, once in
each mode's session of the second round and once more in the third, which has no tree session to balance
them. The timer's fanout sums the loads' ``fanout_load`` (32 for the 7 buffer inputs of that net), while
sign-off counts pins and passed the same net at 7 against 8 in the first round's sign-off. So the repair
answered a miss that sign-off does not have, on a net that belongs to the tree. Top-18's record named the
routing of the tree's upper nets at the default width as the likely cause of its 5.637 ns; with those rules
kept (FLW-1115 above) the same registers reached 5.641 ns here, so that cause was not the one.

Commit 4e0d732 leaves the pins of the clock network (nets of signal type CLOCK, which every net of the tree
and of the balance carries) to the tree and its balance (FLW-1147). A session of the second round's
functional repair with it, on the same input, gave

::

   [INFO FLW-1110] 0 buffers at pins over a limit, left:
   [INFO FLW-1147] 2 clock network pins over a limit left to the tree: clkbuf_6_17_0_clk_core_regs/X clkbuf_6_19_0_clk_core_regs/X

The second round's balance left the tree at 4.505 to 4.960 ns on sign-off's extraction, within both limits;
the clean run of commit 4e0d732 (part-14, top-21) measures the result.
