part-01 and part-02: first placements of the partition
======================================================

Both runs placed the full partition at ``LANES`` = 8 on the outline of the plan, 1209.60 x 805.14 um, with
scan flip-flops and clock gates in.

part-01 (the RTL of 14:00) reached 82.7% of the free area. Setup missed by 2.200 ns (TNS -983 ns). The worst
path ran from ``u_ctrl/arb_state`` to ``u_framer/frame_state[9]`` through about 25 gate levels. ``rst_n`` was
at -1.87 ns and ``scan_en`` at -0.55 ns. The arbiter of the framer was restructured. A trial global route of
the placement before the tree showed no overflow at 44% usage. The tree failed legalization (DPL-0036) on 144
cells near the pin zone and the east edge.

part-02 used the RTL of 14:36, with per-slot clock gates in place of enable muxes in the framer and part_ctrl.
Its figures are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - part-02
   * - synthesized cells (with 1,184 ABC buffers)
     - about 18,000
     - 32,582
   * - flip-flops
     - at most 3,000 (two chains of 1,500)
     - 4,031
   * - standard-cell area after placement (um2)
     - about 405,000 at 56%
     - 535,961
   * - utilization of the free area
     - 56%
     - 74.0%
   * - setup WNS at placement (ns)
     - -0.42 or better
     - +0.099
   * - longest scan chain
     - 1,500
     - 2,004

The floorplan check (``make part-check``) found the macros where the plan puts them (``u_hist`` R0 at
0/613.80, ``u_surv`` R0 at 506.77/668.17, ``u_ctx`` MX at 0/0) and all 98 pins between 900.00 and 1187.04 um
on the south edge, and failed on utilization and chain length. The tree was built, and post-tree repair left
-0.427 ns (a clock-gate enable in the beat FIFO of the framer). The detailed placement of the hook then failed
on one cell.

The logic is about 1.5 times the plan's 350,000 um2. Per module after placement: correlator bank 108.7k um2,
eight lanes 131.9k, framer 121.0k, Viterbi 74.4k, part_ctrl 37.2k, derotator 28.3k, discriminator 16.0k. Two
decisions followed. ``LANES`` goes to 6, the lowest count the plan allows and the one nearest 18,000 cells, and
flip-flops are taken out of the partition where the function allows (part-03). The outline is recomputed from
the area that remains.
