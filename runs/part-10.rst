part-10: the partition of top-16's make signoff
===============================================

part-10 is the partition that ``make signoff NUM_CORES=8`` built in a clean clone of commit 1985401, with an
empty build folder. Its database and sign-off repeat those of part-09 to the last digit, since only its timing
views changed. Their setup arcs are now taken at the median transition of the data pins in run top-15 (0.48,
0.29 and 0.20 ns at slow, typ and fast), which the log of the views gives as

::

   [INFO FLW-0955] data inputs at slow: setup arcs at 0.480 ns of transition

The first sign-off run printed part-09's figures again (setup -0.299515 ns at slow, hold +0.084928 ns), the
ECO repaired them as in part-09, and sign-off of the ECO's database gave

::

   SIGNOFF PASS demod_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.124004 ns, hold +0.085674 ns, 636,751 um2 of cells, 1,853,052 um of wire, 38.38 mW at typ
under the workload and 0.074% of IR drop, as in part-09. ``make check-clock-part`` and the partition's scan
shift passed on it, and its utilization is 55.16% (``make check-utilization``).
