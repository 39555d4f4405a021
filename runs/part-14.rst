part-14: the partition of release 1.2's closing run
===================================================

part-14 is the partition that ``make signoff NUM_CORES=8`` built in a clean clone of commit 4e0d732, with
the locked limits beside it and an empty build folder (12:16 to 12:37 for the flow, top-21 is its top).
Its RTL, constraints, flow and views are those of part-13, and its figures repeat part-12's and part-13's to
the last digit. The first sign-off run, on the flow's database, failed as before (setup -0.29951 ns, two
capacitance items at ``u_hist``'s SRAM outputs), and sign-off of the ECO's database gave

::

   SIGNOFF PASS demod_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.124004 ns, hold +0.085674 ns, 636,751 um2 of cells (41,633 placed), 1,853,052 um of wire,
38.385 mW at typ under the workload and 0.074% of IR drop (13:13:56). Its tree alone from its ``clk`` pin
has 2.010 to 2.346 ns of insertion and 0.336 ns of skew at slow, 0.881 to 1.031 ns and 0.150 ns at fast
(check-clock-part), and its utilization is 55.16%. Its release run is in release-04.
