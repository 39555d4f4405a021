part-09: the partition of the closing make signoff
==================================================

part-09 is the partition that ``make signoff NUM_CORES=8`` built in a clean clone of commit 0d71dc1, with an
empty build folder, beside a CI run for its first 12 minutes. Its inputs are those of part-08. Since then the
flows changed only at the top.

Stage times: synthesis 0.5 min, placement 6 min, tree 1 min, global route 3 min, detailed route 15 min
(9,006 violations after the first pass, none after the last), 28 min to GDS.

The first sign-off run (``--only parasitics,slack,electrical``) printed the figures of part-08 again (setup
-0.299515 ns at slow on 7 endpoints, hold +0.084928 ns, and two memory outputs over their load). The ECO
buffered the two memory outputs, resized three cells for setup and routed 110 nets again.

Sign-off of the ECO's database (``signoff run signoff/demod_part.toml -D variant=eco --record``):

::

   SIGNOFF PASS demod_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-08
     - part-09
   * - setup, worst over corners and modes (ns)
     - +0.124004
     - +0.124004
   * - hold (ns)
     - +0.085674
     - +0.085674
   * - cell area (um2)
     - 636,751
     - 636,751
   * - wire length (um)
     - 1,853,052
     - 1,853,052
   * - power, typ, workload (mW)
     - 38.38
     - 38.38
   * - IR drop
     - 0.074%
     - 0.074%
   * - DRC markers, main and extra rules
     - 0
     - 0

runs/signoff.csv is unchanged by the record of this run, since all figures equal those of part-08. The mutant
figures of this run are 27 of 30 and 15 of 20 in control logic, as in part-08. lock is not applicable in the
clone, which has no locked copies beside it.
