part-18: the partition with shared tie cells
============================================

part-18 is the partition that ``make signoff NUM_CORES=12`` built in a clean clone of commit fadcd73, with the
locked limits beside it and an empty build folder, started at 20:41 and not interrupted. Its RTL, constraints
and testbench are part-17's. Its flow is part-17's with one change.

part-17's routed database held 650,744 um2 of standard cells, 56.37% of the free area against the limit of 56%.
Counted by cell on that database, the clock tree's buffers took 60,601 um2, the hold delay cells 24,347 um2 and
the tie cells 11,380 um2: the floorplan gives every constant input a tie cell of its own, 1,568 ties for 1,577
inputs, 1,088 of them the reset inputs of flip-flops without a reset and 441 the memories' unused test inputs.
After the resize step of placement (flow/part/post_resize.tcl), the ties that lie in one square of 40 um now
give their inputs to the first of them by name, up to the Liberty's default fanout limit of 8 a tie, and the
others are removed. On part-17's placement this keeps 355 ties, and run to global routing from part-17's
global placement it gave 641,791 um2 (55.60%) in place of 650,678 um2 at the same stage. In part-18:

::

   [INFO FLW-1150] sg13g2_tiehi: 1093 ties, 824 removed by sharing
   [INFO FLW-1150] sg13g2_tielo: 475 ties, 389 removed by sharing

The hold repair after the tree behaves as in part-17: its worst endpoint stays at -0.108 ns against the margin
at ``u_surv/u_macro/B_ADDR[4]`` (-0.100 ns in part-17) from about its 200th iteration to its 1,330th, with its
total at -1.245 ns, while the delay cells it adds grow from 0.6% to 2.5% of the area; it ends with every
endpoint within its margin. The tree stage ends at +0.18 ns of setup slack (+0.10 ns in part-17). Global
routing's own estimate after its repair and the antenna diodes reads -0.119 ns (+0.032 ns in part-17), but
sign-off of the routed database read setup +0.071 ns and hold +0.106 ns and passed extraction, slack and
electrical. The ECO found no setup or hold miss; its repair of slew and capacitance on estimates resized one
cell, and it routed 42 nets again:

::

   [INFO FLW-0964] max_slew: 0 lines over the limit, 0 pins
   [INFO FLW-0964] max_capacitance: 0 lines over the limit, 0 pins
   [INFO FLW-1148] place14331/X: over the fanout limit, its net left to stand
   [INFO FLW-1148] u_discriminator/soft_value[3]$_SDFFCE_PN0P_/Q: over the fanout limit, its net left to stand
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0962] 42 nets routed again

Sign-off
--------

::

   SIGNOFF PASS demod_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: part-17 and part-18
   :header-rows: 1

   * - Figure
     - part-17
     - part-18
   * - setup, hold (ns)
     - +0.061, +0.072
     - +0.073, +0.104
   * - cells at synthesis, placed, area (um2)
     - 36,050, 43,319, 650,744
     - 36,050, 42,109, 641,846
   * - routed utilization (project's check)
     - 56.37%
     - 55.60%
   * - wire (um)
     - 1,942,773
     - 1,931,203
   * - power at typ (mW), IR drop
     - 38.14, 0.074%
     - 38.14, 0.057%
   * - clock latency and skew at sign-off (ns)
     - 2.020, 0.319
     - 2.037, 0.317
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - coverage, lines and branches
     - 98.24%, 98.65%
     - 98.24%, 98.65%

Both scan chains hold 1,989 flip-flops. No DRC marker. The top's bench alone catches 86.7% of the mutants and
60.0% of those in control logic, so a release run of the partition would still miss the control bar of 70%.
``rtl_simulation_s`` is 39.1 s (43.0 s in part-17, on the same testbench and RTL; the figure follows the
machine's load).
