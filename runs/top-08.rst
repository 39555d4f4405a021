top-08: the top's first routed pass and sign-off
================================================

The top was built from synthesis to GDS on the part-07 views (die 3141.60 x 2373.84 um), with scan, the clock
tree from ``u_pll/CLKOUT`` and routing on Metal2 to TopMetal1. Stage times on six threads, with the machine
shared: placement 4 min, tree 10 min, global route 15 min (no overflow), detailed route 27 min (7,969
violations after the first pass, none after the seventh, with 384 diodes at the partitions' edges and 52 from
antenna repair), finishing and GDS 2 min. The top's own chains hold 1,484 and 1,466 flops, each with two lockup
latches (chain 8 between the core and APB trees, chain 9 between the core and reference trees). After the tree
the top holds 20,019 cells and 353,178 um2 of standard cells, 33.1% of its free area, and 20,658 cells after
routing (33.67%, ``make check-utilization-top``).

The first global route stopped at pin access (DRT-0073 on ``u_part0/clk`` and ``u_part1/clk``): the abstract's
obstructions were bloated 0.63 um beyond the partition's edge, which left no way into the clock pin. The
abstract script now clips them to the outline. The GDS was streamed again with the ECO's partition layout, and
sign-off read the ECO's views (``-D part_views``); placement and routing used the views of the routed
partition before its ECO, whose pins and outline are the same.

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
   PASS  lock, size, design, equiv, antenna, placement, parasitics, corners, bench, constrained, sdc,
         exceptions, grid, coverage, power

Diagnosis:

- ``s_apb_paddr[1:0]`` are ignored by the interface (word-aligned registers), now listed under [[allow]].
- The slew and load misses sit on the long nets of the strip (the down bus and the sample router's bus to the
  four partitions, and a wire buffer with its antenna diode), which the flow's repair left over the limits at
  the slow corner: the top flow repairs without the margins that the partition's needed.
- The setup miss runs through a lockup latch into a scan input: the flow's constraints cut setup through the
  lockups at the core period, while sign-off's functional mode times the latch's path. The hold misses in
  shift are the reference-domain registers (``u_pll_ctrl``) against the APB synchronisers, whose tree the
  shift clock reaches 4.6 ns apart from the core's (port_skew in clocks); the shift mode needs its own tree
  balance or a hold repair with the shift constraints loaded.
- The crossings of the top (reset synchronisers, the APB handshakes, the PLL's lock and its control
  registers) have no [[crossing]] entries yet; signoff's drafts list them.
- The shorts are the top's last row under the south partitions: its VSS rail reaches 0.22 um into the
  partitions' outline. A row of space under the partition array removes them.

Flat, with the routed partition netlist and parasitics in place of the abstract (``make check-clock``, slow
corner): insertion from ``u_pll/CLKOUT`` 3.619 to 4.527 ns (at most 5.1), skew 0.907 ns (at most 0.8). The
top's registers arrive at 3.619 to 4.235 ns and the partitions' at 4.086 to 4.527 ns, so the top's tree
reaches the partitions' clock pins about 0.3 ns too late for the latency the views give.
