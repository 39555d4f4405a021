part-13: the partition of the clean run of commit c96f786
==========================================================

part-13 is the partition that ``make signoff NUM_CORES=8`` built in a clean clone of commit c96f786, with the
locked limits beside it and an empty build folder, on a new machine of the same kind (10:34 to 10:55 for the
flow, top-20 is its top). Its RTL, constraints and flow are those of part-12, and its figures repeat
part-12's to the last digit. The first sign-off run, on the flow's database, gave

::

   fail setup/func/slow_1p08V_125C -0.29951 ns (at least 0), u_correlator/res_slot[2]$_DFFE_PN0P_/Q to u_framer/a_peak_value[8]$_DFF_P_/D; 7 of 12332 endpoints miss, by 1.077 ns in all
   fail capacitance/func/slow_1p08V_125C 2 pins over; worst u_hist/u_macro/A_DOUT[27] 69.83 fF (at most 64), u_hist/u_macro/A_DOUT[25] 65.38 fF (at most 64)

which the partition's ECO repairs, and sign-off of the ECO's database gave

::

   SIGNOFF PASS demod_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.124004 ns, hold +0.085674 ns, 636,751 um2 of cells (41,633 placed), 1,853,052 um of wire,
38.385 mW at typ under the workload and 0.074% of IR drop (11:28:46). Its views were written from the
ECO's database one corner a session, with the data grid of commit 0bc54fb (0.02 to 3.0 ns at slow).
