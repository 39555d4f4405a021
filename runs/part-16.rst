part-16: the partition of the mended RTL
=========================================

part-16 is the partition that ``make signoff NUM_CORES=8`` built in a clean clone of commit 3c52637, with
the locked limits beside it and an empty build folder, from 03:51. Its sign-off in that command read the
testbench of 3c52637. The clone was then brought to commit 3a21f8d, whose RTL, constraints and flows are those
of 3c52637 and whose testbench adds the noisy decoder run, and sign-off ran again on the same database with
the same options (``signoff run signoff/demod_part.toml -D variant=eco -j 4``, out of the command, 05:33 to
06:25). Its RTL is part-15's, and its flow is
part-15's with one change: the ECO leaves the nets that the timer finds over the Liberty fanout limit as they
are (FLW-1148). The flow repeats part-15 to the digit up to the ECO, whose log now reads

::

   [INFO FLW-1148] place16285/X: over the fanout limit, its net left to stand
   [INFO FLW-1148] u_correlator/place14840/X: over the fanout limit, its net left to stand
   [INFO FLW-0968] u_hist/u_macro/A_DOUT[27]: buffer eco_driver_buf_0
   [INFO RSZ-0038] Inserted 1 buffers in 4 nets.

and sign-off of the ECO's database gave

::

   SIGNOFF PASS demod_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.147156 ns, hold +0.051678 ns, 643,308 um2 of cells (42,532 placed, 35,336 at synthesis), 1,891,944
um of wire, 37.83 mW at typ under the workload, 0.070% of IR drop and no DRC marker. Both scan chains hold
1,989 flip-flops (1,986 and 1,985 in part-14), against the interface's limit of 2,000.

.. list-table:: part-14 and part-16
   :header-rows: 1

   * - Figure
     - part-14
     - part-16
   * - setup, hold (ns)
     - +0.124, +0.086
     - +0.147, +0.052
   * - cells placed, area (um2)
     - 41,633, 636,751
     - 42,532, 643,308
   * - wire (um)
     - 1,853,052
     - 1,891,944
   * - power at typ (mW), IR drop
     - 38.385, 0.074%
     - 37.83, 0.070%
   * - scan chains
     - 1,986 and 1,985
     - 1,989 and 1,989

Sign-off on commit 3a21f8d's testbench gave

::

   SIGNOFF PASS demod_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same layout figures, record included. The partition's bench and its own bench together catch 27 of
30 mutants and 15 of 20 in control logic, and cover 98.23% of lines and 98.63% of branches. The top's bench
alone, which is what a release counts, catches 86.7% and 65.0% in control logic, so the partition's release
run would miss the control bar of 70%: the intake holds and the coding hold are reached only at the
partition's ports. ``rtl_simulation_s`` is 39.7 s against the 40 s that the bench is given.

