part-15: the partition of the mended RTL, whose ECO broke the reset tree
=======================================================================

part-15 is the partition that ``make signoff NUM_CORES=8`` built in a clean clone of commit fdeb99d, with the
locked limits beside it and an empty build folder (from 02:56). It is the first layout of the mended RTL:
the framer keeps each slot's CRC_INIT and LE soft threshold from its search in idle frame registers, issues
block 2's first S=2 step from metrics kept in the slot's ``centre`` register once the coding is known, takes
each estimate into its store after the same cycle's timing, and holds the sample intake while packet beats
cannot leave and while a deferred first step nears its limit. The top's change (the LOCK and SWEEP_BUSY
synchronizers out of ``presetn``) does not touch the partition.

What the mend adds
------------------

The CRC_INIT and threshold copies use the frame registers that sit idle while a slot searches, and block 2's
waiting metrics use ``centre`` and ``count``, which sit idle in block 2, so those mends add no flip-flop. Yosys
(``synth -top demod_part``, ``stat``) counted 3 more for the estimate store's delay counter and 3 more for the
beat FIFO's hold (``beat_hold`` and a count of quiet periods), each on its own mend, and the coding hold is
one register. The scan report of the placed partition gives

::

   chain 0: 1989 flops, ...
   chain 1: 1989 flops, ...

against 1,986 and 1,985 before, 7 more in all, and the interface's limit of 2,000 a chain, so 22 flip-flops of
room remain.

Result
------

The flow reached the routed database without overflow. Sign-off of the flow's database gave setup
+0.151154 ns and hold +0.054167 ns (slack passed, 36 of 36), and electrical failed only at an SRAM output
as in every earlier run (``u_hist/u_macro/A_DOUT[27]`` 70 fF against 64), which the ECO repairs.

The ECO's ``repair_design`` then also repaired two nets that the timer found over the Liberty
``default_max_fanout`` of 8, which sign-off does not bar: the reset tree's ``place16285/X`` with ten loads and
``u_correlator/place14840/X`` with nine. It reads nets on wire-load estimates there (EST-0027), and it hung
nine of the reset driver's loads on a ``sg13g2_buf_1`` (``fanout17799``). Sign-off of the ECO's database
failed:

::

   FAIL  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 9 pins over; worst place16284/A 2.646 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout17799/X 417.4 fF (at most 300)
   FAIL  slack        35 of 36 items passed
           fail recovery/func/slow_1p08V_125C: -1.7247 ns (at least 0), rst_n to
           u_framer/frame_slot[4].index[0]$_DFF_PN0_/RESET_B; 2890 of 2892 endpoints miss

Commit 3c52637 marks every net that the timer finds over the fanout limit ``dont_touch`` before the ECO's repair (FLW-1148), and the
run was stopped while the top's flow ran beside it on these views. part-16 is the next run. Of the ECO
database's sign-off, LVS, gate simulation, bench and coverage had passed and DRC had not finished, and the
top of this run did not reach sign-off.
