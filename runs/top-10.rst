top-10: the top from a clean clone, by make signoff
===================================================

top-10 is the top that ``make signoff`` built in the clean clone of part-08, on the views of part-08's ECO,
with the hooks of top-09 (rows clear of the partitions, the PLL's reference pin off the tree, the reference
and APB trees aligned for shift, 20% repair margins). Its synthesis, floorplan, placement and tree were built
by a first ``make signoff`` of the same clone at commit d01aa28, which was stopped when the top's ECO was
taken out of the target. The second, at commit 1557948, whose top flow files are the same, took those stages
as built and ran the rest. Stage times on seven threads beside the partition's sign-off: placement 2 min, tree
5 min, global route 23 min (no overflow), detailed route 21 min (8,386 violations after the first pass, none
after the last), finishing 2 min.

The tree stage balanced the core tree to 4.273 ns at slow with 35 cells, and on the global routes to 4.413 ns
with 106 cells. On the global routes, ref_balance.tcl printed:

::

   [INFO FLW-1015] shift mode at slow: core mean 5.852 ns (bypass arc 0.495), reference registers' mean 5.438 ns
   [INFO FLW-1017] reference registers' mean 5.849 ns against 5.852 ns in shift mode at slow
   [INFO FLW-1021] shift mode at slow: APB registers' mean 5.831 ns against 5.852 ns

After the tree the top holds 20,087 cells and 353,939 um2 of standard cells, 33.67% of its free area
(scripts/utilization.tcl on 4_cts.odb). The figures of the flow after global routing were setup +0.02 ns and
hold -0.03 ns.

Flat clock timing with the routed netlist and parasitics of part-08 (``make check-clock``) passes, with an
insertion delay of 3.866 to 4.512 ns at slow and 1.760 to 2.231 ns at fast (at most 5.1) and a skew of 0.646
and 0.471 ns (at most 0.8). The top's registers arrive at 3.866 to 4.271 ns and the partitions' at 4.072 to
4.512 ns at slow. top-09, with the same hooks on part-07's views, had 1.080 ns from one branch that its routes
left 0.6 ns early. Because the balance reads the estimate of the global routes, flat skew holds only as well
as that estimate.

Sign-off (``signoff run signoff/demod_top.toml -D part_views=... --record``, 7 threads, after the run of
part-08) took 31 min. The DRC of the main rules took 25 min of it, since the partition, signed off in part-08,
is now a black box there as in LVS. It printed:

::

   SIGNOFF FAIL demod_top (not signed off): 24 passed; failed: clocks, levels; open: drc, slack, electrical
   FAIL  clocks       slew/func/typ_1p20V_25C: 246.18 ps (at most 150), u_aa_lookup.compare_address[17]/CLK;
                      1 of 2954 pins over (port skew in shift 0.694 ns at slow, at most 1.2: passes)
   FAIL  levels       demod_part: build/signoff/demod_part/report.json says PASS; the pending row
                      demod_top:levels had nothing left under it
   OPEN  drc          rule/M2.b: 1 at (1724.42, 385.33); rule/NW.b1: 256 at (2947.68, 1863.54) and along
                      the partitions' east edge
   OPEN  slack        setup/func/slow: -0.6456 ns, u_aa_lookup.u_aa0.rdata[11] to u_down_bus.dn_data[9];
                      8 of 6601 endpoints; hold/func: -0.026 (slow) to -0.057 ns (fast) at smp_i[7] into
                      u_smp_in.capture[15]; hold/shift/slow: -0.3796 ns, s_apb_paddr[3] to
                      u_apb_regs.word_q[1], 35 of 9547 endpoints
   OPEN  electrical   slew/func/slow: 10 pins over, worst u_aa_lookup.read_address[1]/D 3.004 ns (at most
                      2.507); capacitance: 6 pins over, worst u_smp_router.bus_q[2]/Q 721.4 fF (at most
                      600); fanout: wire3508/X 11 (at most 8)
   PASS  lvs, routing, antenna, ir (VDD 0.165%), grid, macros, placement, power (187.6 mW, typ, workload, each
         partition at the 38.38 mW of its own run), gatesim (22 of 22), rtl, equiv, mutants (26 of 30, 17 of
         20), coverage (lines 98.283%, branches 97.806%), bench, structure, crossings, constrained, sdc,
         exceptions, corners, parasitics, design, size, goals

The off-grid metal1_pin markers of top-08 are gone for the same reason. They were the RM_IHPSG13_1P_BLDRV
shape of the PDK inside the SRAMs of the partitions, which the drc of the top read only while no sign-off run
of the partition had passed. The 'tool:' row that top-08's diagnosis had written for them, and the check that
stood in for it, are withdrawn. As 'signoff help decks' says, signoff reads a macro built by the project until
a run of that macro has passed. The NW.b1 markers sit where the partitions' edge cells and the top's first
cells both reach 0.24 um outside their rows in N-well (in the GDS viewed in KLayout, the sg13g2_fill_2 N-well
of the partition ends at x = 2946.96 um, 0.24 um outside its outline). That left 1.44 um of P-well between
them against 1.8. The rows now stop six sites from the sides of the partitions, which is not yet run.

The project's checks in the same ``make signoff`` (runs/signoff statuses):

- ``make check-clock`` and ``check-clock-part`` pass (figures above, with 0.340 ns of skew at slow for the
  partition alone).
- ``make check-utilization`` passes, with 55.16% for the partition and 34.15% for the top on the routed
  databases.
- In ``make check-scan`` (the partition's two chains) and ``make check-scan SCAN_TOP=demod_top``, all ten
  chains shift on the routed top, at 1,986 and 1,985 flops through each partition and 1,484 and 1,466 through
  the top, each length as in the chain reports.
- ``make check-reset-x`` passes.
- ``make check-offgrid``, then still in the target, passed. It is withdrawn with the row it stood in for.
- ``make check-timing`` exits 2. Functional mode meets hold at slow and fast and misses setup by 0.015 ns at
  slow on two endpoints (``u_aa_lookup.u_aa0.rdata[11]`` to ``u_down_bus.dn_data[9]``). Shift misses hold by
  0.349 ns at slow (34 endpoints) and 0.155 ns at fast (35), from ``u_apb_regs.pll_req`` into
  ``u_pll_ctrl.u_req_sync.stage1`` and at the APB inputs. No endpoint is unconstrained.

The whole ``make signoff`` of commit 1557948 took 2 h 1 min (02:21 to 04:22) after the partition's stages (the
partition's sign-off 73 min, the top's 31 min, the project's checks 15 min), and exited 1 for the top's
sign-off and check-timing. All other statuses were 0 except the first sign-off of the partition, which fails
slack and electrical by design and is kept apart (build/signoff/base-status).

With signoff/pending brought up to date (the levels row removed, the clocks row added, the others given
top-10's figures), a second ``signoff run signoff/demod_top.toml`` on the same databases, without --record
(27 min on ten threads), printed:

::

   SIGNOFF OPEN demod_top (not signed off): 26 passed; open: drc, slack, clocks, electrical; not applicable:
   lock, frozen, rebuilt, faults
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed
