top-08: the top's first routed pass and sign-off
================================================

The top was built from synthesis to GDS on the part-07 views (die 3141.60 x 2373.84 um), with scan, the clock
tree from ``u_pll/CLKOUT`` and routing on Metal2 to TopMetal1. Stage times on six threads, with the machine
shared: placement 4 min, tree 10 min, global route 15 min (no overflow), detailed route 27 min (7,969
violations after the first pass, none after the seventh, with 384 diodes at the partitions' edges and 52 from
antenna repair), finishing and GDS 2 min. The chains in the top logic hold 1,484 and 1,466 flops, each with
two lockup latches (chain 8 between the core and APB trees, chain 9 between the core and reference trees).
After the tree the top holds 20,019 cells and 353,178 um2 of standard cells, 33.1% of its free area, and
20,658 cells after routing (33.67%, ``make check-utilization-top``).

The first global route stopped at pin access (DRT-0073 on ``u_part0/clk`` and ``u_part1/clk``). The
obstructions of the abstract were bloated 0.63 um beyond the edge of the partition, which left no way into the
clock pin. The abstract script now clips them to the outline. The GDS was streamed again with the ECO's
partition layout, and sign-off read the views of the ECO (``-D part_views``), while placement and routing used
the views of the routed partition before its ECO, whose pins and outline are the same.

The hooks of the top were still being edited while the run went on (settings in config.mk, pre_cts.tcl and
clock_balance.tcl, up to 21:35, before its tree was built). Its synthesis therefore read an earlier config.mk
than the one committed with the flow, and all later stages read the committed hooks.

``signoff run signoff/demod_top.toml`` printed:

::

   FAIL  structure    2 unread inputs not listed: s_apb_paddr[0], s_apb_paddr[1]
   FAIL  electrical   slew/func/slow: 100 pins over; worst wire5514/A 4.745 ns (at most 2.507)
                      capacitance/func/slow: 41 pins over; worst u_down_bus.dn_data[14]/Q 863.3 fF (at most 600)
   FAIL  slack        setup/func/slow: -2.3754 ns, scan_lockup_9_0/Q to u_pll_ctrl.div_reg[2]/SCD; 6 of 6601 miss
                      hold/func/fast: -0.1753 ns, u_pll_ctrl.bypass_reg/Q to u_pll/BYPASS; 13 of 6576 miss
                      hold/shift/slow: -3.3646 ns, u_pll_ctrl.pll_ack/Q to u_apb_regs.u_pll_ack_sync.stage1/D;
                      99 of 9547 miss; output_hold/shift/slow: -0.34009 ns at s_apb_prdata[19]
   FAIL  crossings    160 crossings (func) and 750 (shift) with no [[crossing]] entry
   FAIL  clocks       port_skew/shift/slow/clk_scan: 4.5695 ns (at most 1.2), u_pll_ctrl.div_reg[1]/CLK at 1.094
   FAIL  routing      2 shorts: VSS to the obstruction of u_part0 on Metal1 at 730.320 385.670 um (and u_part1)
   FAIL  ir           drop/VSS: 19.34 % (at most 1.5), 232 mV at wire5500 (8.117, 385.257)
   FAIL  lvs          macro/demod_part: 368 faults at the macro's edge: a wire touches its inner Metal1 at
                      (1127.76, 385.56), ... ; inside/demod_part: nothing shows that this macro is clean
   FAIL  drc          Act.b 1036, M1.b 1232, M1.e 516 at y = 385.75 and x = 2946.69, Cnt.c 2, M4.b 1, NBL.b 10,
                      NW.b 2, metal1_pin_Offgrid 6144 at (2916.56, 2200.98) and nearby (main rules, 86 min)
   FAIL  levels       demod_part: no run of its own has judged this GDS
   SIGNOFF FAIL demod_top (not signed off): 20 passed
   PASS  lock, size, design, equiv, rtl, antenna, placement, parasitics, corners, bench, gatesim (22 of 22),
         constrained, sdc, exceptions, grid, coverage, power, macros, mutants

Diagnosis:

- ``s_apb_paddr[1:0]`` are ignored by the interface (word-aligned registers) and are now listed under
  [[allow]]. The crossings get [[crossing]] entries (synchronisers, held handshake payloads, reset
  synchronisers and the reset bypass of shift). A run of those two checks alone on the same database then
  passed both (``--only crossings,structure``).
- The slew and load misses sit on the long nets of the strip (the down bus and the sample router's bus to the
  four partitions, and a wire buffer with its antenna diode), which the flow's repair left over the limits at
  the slow corner. The top flow repairs without the margins that the partition flow needed.
- The setup miss runs through a lockup latch into a scan input. The constraints of the flow cut setup through
  the lockups at the core period, while the functional mode of sign-off times the path of the latch. The hold
  misses in shift are the reference-domain registers (``u_pll_ctrl``) against the APB synchronisers, whose
  tree the shift clock reaches 4.6 ns apart from the core's (port_skew in clocks). The shift mode needs a
  separate tree balance or a hold repair with the shift constraints loaded.
- The crossings of the top (reset synchronisers, the APB handshakes, the PLL's lock and its control registers)
  have no [[crossing]] entries yet, and the drafts of signoff list them.
- The shorts, the LVS faults at the partitions' edges and the IR drop are one fault of the rows. Because the
  rows of the top abut the partitions, their Metal1 rails reach 0.22 um into the partitions' outline under the
  south pair and along the east column, and the last row under ``u_part0`` at the west edge is a rail stub
  that no strap reaches (232 mV). The rows need a gap of one row height, and a strap, at each partition edge.
- ``inside/demod_part`` and ``levels`` ask for a passing sign-off of the partition's GDS. The run of the ECO
  had not finished when the top was checked. That run fails electrical on one slew.
- The DRC markers on the partitions' south and east edges come from the same abutting rows. The 6,144
  off-grid Metal1 pin shapes lie inside the north-east partition, one of the two mirrored copies, and were
  not diagnosed in this pass.

Flat clock timing, with the routed partition netlist and parasitics in place of the abstract
(``make check-clock``, slow corner), gives an insertion delay from ``u_pll/CLKOUT`` of 3.619 to 4.527 ns (at
most 5.1) and a skew of 0.907 ns (at most 0.8). The registers of the top arrive at 3.619 to 4.235 ns and those
of the partitions at 4.086 to 4.527 ns. The tree of the top therefore reaches the clock pins of the partitions
about 0.3 ns too late for the latency that the views give.

Flat timing (``make check-timing``, both levels' routed netlists and parasitics, the PLL's views, one corner
a session):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst paths
   * - func, slow
     - -2.328 (789 endpoints, TNS -95.510)
     - -0.104
     - the lockup latch into ``u_pll_ctrl.div_reg[2]``, and the release of the core reset into the partitions'
       flip-flops (recovery, -0.422 ns)
   * - func, fast
     - met
     - -0.110
     - ``u_pll_ctrl.bypass_reg`` to the PLL's ``BYPASS`` pin
   * - shift, slow
     - met
     - -3.333
     - ``u_pll_ctrl.pll_ack`` into the APB synchroniser's first stage
   * - shift, fast
     - met
     - -1.534
     - the same path

The recovery misses inside the partitions are seen only flat, because sign-off of the top times the partition
by its views, and sign-off of the partition times it by its port budget for ``rst_n``.

In the scan shift of the routed top with the routed partition in its four places
(``make check-scan SCAN_TOP=demod_top``), all ten chains shift, at 1,986 and 1,985 flops through each
partition and 1,484 and 1,466 through the top, each length as in the chain reports.
